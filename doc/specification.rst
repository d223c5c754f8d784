Chadron-BBFB specification
==========================

Chadron-BBFB is one plane of a longitudinal bunch-by-bunch feedback processor.
It serves a 500 MHz storage ring of 480 buckets with four identical lanes.
Lane n owns buckets n, n+4 and so on up to n+476, which are its 120 slots.
Every lane receives one ADC sample and sends one DAC kick every 8 ns.
The block is built in ASAP7 and runs its core at 1.125 GHz (9/4 of the ring RF).

Terms
-----

========== ===================================================================
term        meaning
========== ===================================================================
cycle       one period of ``core_clk``, 0.888889 ns
slot time   9 cycles (8 ns), the interval between two samples of one lane
turn        120 slot times (1080 cycles, 960 ns)
slot        one of the 120 buckets of a lane, numbered 0 to 119 in bucket order
phase       the cycle within a slot time, 0 to 8, from the lane's slot timer
set         the 512-bit coefficient set of one frequency bin (32 taps of 16 bits)
page        one of the two banks of sets; one is active, the other is the shadow
========== ===================================================================

Levels
------

The block has two levels.
``bbfb_lane`` is a hardened partition, placed four times as ``u_lane_0`` to ``u_lane_3`` from west to east, all in R0.
``bbfb`` is the block, which holds the lanes, the tap store, the tap crossbar, the register port and the estimate stream.
The modes are ``func`` (``scan_mode`` and ``scan_en`` held at 0) and ``shift`` (both held at 1, only ``scan_clk`` running).

The sizing parameter ``TAPS`` sets the number of FIR taps, from 24 to 32.
It is set once in the package ``bbfb_pkg`` and is overridden at no instance.
Its value is chosen from the first synthesis count (see the runs record).
Taps ``TAPS`` to 31 of every set are stored but never returned to the lanes, so the return bus and each lane's ``tap_data`` port are ``TAPS`` x 16 bits wide (384 at ``TAPS`` 24).

Lane data flow
--------------

A sample passes through the units below in this order.

================== ======================================================== ==================================
unit               function                                                  storage
================== ======================================================== ==================================
``lane_rx_fifo``   ADC to core crossing, 8 entries of 17 bits                flops
``lane_sequencer`` slot timer, slot counter, turn counter, start and stop     flops
``lane_frontend``  offset removal and gap mask                               offset in the state memory
``lane_estimator`` quadrature tracking loop and frequency bin                ``u_state_0``, ``u_state_1`` (128x64)
``lane_history``   last 32 decimated samples of each slot                    ``u_hist_0`` to ``u_hist_3`` (64x256)
``lane_fir``       FIR of ``TAPS`` taps, tap holding and tap registers        flops
``lane_kick``      gain, rounding and saturation                             flops
``lane_tx_fifo``   core to DAC crossing, 8 entries of 16 bits                flops
``lane_regs``      lane settings and status                                  flops
``lane_estimate``  one estimate record per slot                              flops
================== ======================================================== ==================================

Receive and sequencing
~~~~~~~~~~~~~~~~~~~~~~

On every rising edge of ``adc_clk`` with ``adc_valid`` high, ``{adc_turn, adc_data}`` is written into the receive FIFO.
A write that finds the FIFO full is dropped and sets the sticky ``RX_OVERFLOW`` status.
The FIFO storage is the lane input register.
Its write pointer crosses to ``core_clk`` as a Gray code through two synchronizer flops.

The slot timer counts phases 0 to 8 freely from the release of the core reset.
The lane looks at the FIFO once every slot time, at the phase ``POP_CYCLE``.
An entry that is visible then is popped.
If none is visible, the sticky ``RX_UNDERFLOW`` is set, whether the lane is running or stopped.

The lane is either stopped or running.
A stopped lane pops and discards samples until it pops one with the turn marker set.
That sample starts the lane: it becomes slot 0 of turn 0.
A running lane gives each popped sample the next slot number, wrapping from 119 to 0, and counts turns at each wrap.
A sample with the turn marker set at any slot other than 0 sets the sticky ``FRAMING`` error and restarts the lane at that sample, which becomes slot 0 of turn 0.
A missing turn marker at slot 0 is not an error.
When a running lane finds no sample at its pop, the slot is processed as missing (see below) and the counter still advances.

A lane stops on a core reset, while its ADC domain is in reset, and when a write to ``CTRL`` changes ``POP_CYCLE`` or ``TX_CYCLE``.
On stopping, the lane discards every visible entry of the receive FIFO and every sample in its pipeline, so the transmit FIFO receives no write until the kick of the next starting sample.
A start, and a restart after a framing error, clears the initialized flag of every slot.
The turn counter restarts at 0.

The lane measures the phase of each converter clock against its slot timer.
Each converter domain toggles a flop on every edge.
The toggle is synchronized to ``core_clk`` through two flops, and ``PHASE`` keeps the slot timer phase of the cycle in which the synchronized toggle changes.
In what follows, T is the core period, core edge j falls at time jT, and cycle j is the cycle that begins at edge j.
If the first synchronizer flop takes the toggle at edge k, ``PHASE`` shows the phase of cycle k+1.
The converter edge then fell between (k-1)T - dt and kT - dt, where dt is the delay of the toggle from its converter clock to that flop.
Without that delay the edge falls in cycle k-1, two cycles before the cycle that ``PHASE`` shows.
Software chooses ``POP_CYCLE`` and ``TX_CYCLE`` from these phases so that each crossing takes place at least two cycles away from the other clock's sampling edge.
The placement rule is ``POP_CYCLE`` = ADC phase + 2 to + 6 and ``TX_CYCLE`` = DAC phase + 0 to + 4, both modulo 9.
The lowest latency comes from ADC phase + 2 and DAC phase + 4.
Because every clock is locked to the ring RF, the phases do not drift, and the latency from sample to kick is then the same after every converter restart.
After a core reset the slot timer starts at a new phase, so the placement must be measured and set again.

On the transmit side the toggle and the write pointer cross in opposite directions, so their delays add.
The placement DAC phase + 4 leaves the pointer the least time before the ``dac_clk`` edge that must take it.
With that setting the kick is pushed in cycle k+5, and the Gray write pointer moves at edge k+6.
It reaches the first ``dac_clk`` synchronizer flop dw later, where dw is the delay of the pointer from ``core_clk`` to that flop.
The ``dac_clk`` edge after the one that launched the toggle falls no earlier than (k+8)T - dt, so the pointer arrives 2T - dt - dw before the edge that must take it.
The constraints bound every path between ``core_clk`` and ``dac_clk``, in both directions, to 600 ps, which keeps this margin at 577.8 ps or more.
It must cover the 200 ps setup uncertainty of the converter clocks, the skew of each clock within the lane and the setup of the flop.
With both skews at their limit of 80 ps (see Clock trees), about 218 ps remain for the setup.

On the receive side the toggle and the write pointer both travel from ``adc_clk`` to ``core_clk``, and each is bounded to one core period.
The pointer is therefore taken at most one edge after the toggle, and is visible a cycle before a pop at ADC phase + 2.

Slot processing
~~~~~~~~~~~~~~~

Each slot time the lane processes the slot of the sample that it pops.
The processing of slot s has one of the outcomes below, checked in this order.

============== =========================================================== ========== ==============
outcome        condition                                                   kick       state, history
============== =========================================================== ========== ==============
missing        no sample was popped                                        0          unchanged
unprepared     slot s was not prefetched in the two slot times before      0          unchanged
masked         the gap-mask bit of slot s is 0                             0          unchanged
first          the initialized flag of slot s is clear                     0          written from the start values
active         otherwise                                                   FIR        updated
============== =========================================================== ========== ==============

Slot s is prefetched when the lane reads its state and requests its set two slot times ahead (see below).
After a start or a restart nothing has been prefetched, so slots 0 and 1 of the first turn are unprepared.
A first visit sets the slot's initialized flag.
In every case the lane writes one kick into the transmit FIFO and sends one estimate record.

Arithmetic
~~~~~~~~~~

All arithmetic is two's complement.
``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
``sat16(v)`` limits v to -32768 and 32767.
The settings named in capitals come from the lane registers, as they stood at the start of the turn (see Settings).

Each slot's state is 128 bits, stored at address = slot.

============ ======= ================================== ===========================
field        bits    meaning                            place
============ ======= ================================== ===========================
``dc``       28      offset estimate, 16.12 signed      ``u_state_0`` [27:0]
``ph``       16      oscillator phase, unsigned         ``u_state_0`` [43:28]
``fr``       20      oscillator frequency, unsigned     ``u_state_0`` [63:44]
``fi``       19      in-phase filter, 14.5 signed       ``u_state_1`` [18:0]
``fq``       19      quadrature filter, 14.5 signed     ``u_state_1`` [37:19]
``box``      20      decimation sum, signed             ``u_state_1`` [57:38]
``bin``      6       frequency bin                      ``u_state_1`` [63:58]
============ ======= ================================== ===========================

Each filter has at least as many fraction bits as its largest time-constant exponent (``K_DC`` up to 12, ``A_IQ`` up to 5).
An error of one unit at the input therefore always moves the estimate, and an offset is removed to within one LSB.

The history word of a slot holds 32 samples ``h[0]`` (newest) to ``h[31]`` (oldest), with ``h[k]`` in bits 16k+15 to 16k.

On a first visit the state read is replaced by the start values ``dc = x << 12``, ``ph = 0``, ``fr = FREQ_INIT``, ``fi = fq = 0``, ``box = 0``, ``bin = 0``, and the history read by zeros, before the update below.
The kick of a first visit is 0.

For an active or first visit with sample x (16 bits):

1. Offset removal: ``y = sat16(x - (dc >>> 12))`` and ``dc' = dc + (((x << 12) - dc) >>> K_DC)``.
2. Oscillator: with ``q = ph[15:14]`` and ``i = ph[13:8]``, and the table ``T[j] = floor(32767 sin(2 pi (j + 0.5) / 256) + 0.5)`` for j = 0 to 63,
   ``sn`` is ``T[i]``, ``T[63-i]``, ``-T[i]``, ``-T[63-i]`` for q = 0, 1, 2, 3, and ``cs`` is ``T[63-i]``, ``-T[i]``, ``-T[63-i]``, ``T[i]``.
3. Mixing: ``mi = (y * cs) >>> 17`` and ``mq = (y * sn) >>> 17``, each 15 bits.
4. Filters: ``fi' = fi + (((mi << 5) - fi) >>> A_IQ)`` and ``fq' = fq + (((mq << 5) - fq) >>> A_IQ)``.
5. Loop: the phase error is ``pe = -(fq' >>> 3)`` (17 bits).
   ``fr' = fr + (pe >>> K_I)``, limited to 0 and 2^20 - 1.
   ``ph' = (ph + (fr' >> 4) + (pe >>> K_P)) mod 2^16``.
6. Bin: with ``d = fr' - FREQ_LOW``, ``bin' = 0`` for d < 0, else ``min(63, d >> BIN_SHIFT)``.
7. Decimation: ``box1 = box + y`` (20 bits, wrapping).
   A turn t of the lane's turn counter is a decimation turn when ``t mod 2^DEC = 2^DEC - 1``.
   On a decimation turn ``z = (box1 >>> DEC)[15:0]``, the history becomes ``h'[0] = z`` and ``h'[k] = h[k-1]`` for k = 1 to 31, and ``box' = 0``.
   Otherwise ``box' = box1`` and the history is unchanged.
   The history is written on every decimation turn and on every first visit.
8. FIR, from the history as read: ``acc = C[0] y + sum over k = 1 to TAPS-1 of C[k] h[k-1]``, exact (37 bits).
   ``C[k]`` is bits 16k+15 to 16k of the set selected by the bin that the slot's state held when it was prefetched, from the lane's page at the request.
9. Kick: ``a = acc >>> 15`` (22 bits), ``p = a * GAIN`` (38 bits), ``r = (p + 2^(SH-1)) >>> SH`` for SH > 0 and ``r = p`` for SH = 0, and ``kick = sat16(r)``.
   The saturation flag of the record is set when ``r`` was limited.

The state ``{dc', ph', fr', fi', fq', box', bin'}`` is written back.
Because the bin written in turn k is read when the slot is prefetched in turn k+1, turn k's estimate selects the set used at turn k+1.

Estimate record
~~~~~~~~~~~~~~~

Every processed slot gives one 62-bit record.

========= ======== =====================================================================
bits      field    value
========= ======== =====================================================================
61:55     slot     s
54:49     bin      ``bin'`` for active and first visits, else 0
48:33     amp      ``(|fi'| + |fq'|) >> 4`` for active and first visits, else 0
32:17     phase    ``ph'`` for active and first visits, else 0
16:5      turn     turn counter t, bits 11:0
4         unprep   the outcome was unprepared
3         missing  the outcome was missing
2         first    the visit was a first visit
1         sat      the kick was saturated
0         active   the visit was active or first (state and history written)
========= ======== =====================================================================

Settings
~~~~~~~~

The lane settings (every field of ``CTRL`` other than ``POP_CYCLE`` and ``TX_CYCLE``, and ``KICK``, ``FREQ_LOW``, ``FREQ_INIT``, ``BIN_SHIFT`` and ``MASK0`` to ``MASK3``) are written into holding registers.
They are copied into the working set when the lane pops the sample of slot 0, and at a start, and every step of that slot and of the turn that follows uses the working set.
A setting written during turn k therefore applies to every slot of turn k+1.
A write that reaches the lane in the last two slot times before the sample of slot 0 is popped may apply one turn later, so that order is free.
The working set is copied at slot 0 even when the sample of slot 0 is missing.

Memory schedule
~~~~~~~~~~~~~~~

Every memory of the lane is single-port, so each has a fixed schedule within the slot time.
The phases of the schedule count from the pop at ``POP_CYCLE``, so a slot time in this section runs from one pop to the next.
In the slot time in which slot s is popped, the lane reads the state of slot s+2 (mod 120) and requests its set with the bin held in that state.
The state read travels with the slot for two slot times and is written back, updated, in the slot time of its sample.
The history word of slot s is read one slot time before its sample and written back in the slot time of its sample.
Slots 0 to 63 are in ``u_hist_0`` (bits 255:0) and ``u_hist_1`` (bits 511:256), slots 64 to 119 in ``u_hist_2`` and ``u_hist_3``, at address = slot mod 64.

FIR and tap return
~~~~~~~~~~~~~~~~~~

The FIR has ceil(TAPS/8) signed 16x16 multipliers, so one slot's products take at most 8 cycles at every legal TAPS.
The products of the older samples are summed before the slot's sample is popped, so only ``C[0] y`` is on the latency path.
A set arrives after a grant wait of 0 to 3 cycles, which depends on the other lanes.
It is loaded into a ``TAPS`` x 16-bit holding register on ``tap_valid`` and copied into the FIR's tap register at a fixed phase.
``C[0]`` is copied into its own register, held until the newest product is formed.

Kick and transmit
~~~~~~~~~~~~~~~~~

The kick of the sample popped in slot time n is written into the transmit FIFO at the phase ``TX_CYCLE`` of slot time n+2.
A write that finds the FIFO full is dropped and sets ``TX_OVERFLOW``.
The DAC side is idle until it finds an entry visible.
It then loads one entry into the DAC output register on every rising edge of ``dac_clk``, with ``dac_valid`` high.
If it finds the FIFO empty, ``dac_valid`` falls, ``dac_data`` is 0, ``TX_UNDERFLOW`` is set, and the DAC side is idle again until the next visible entry.
A lane whose ADC domain is reset alone therefore sends no kicks from then until its first slot after the next turn marker, and none of those is stale.

Top
---

Tap store
~~~~~~~~~

Bank 0 is ``u_tap_0a`` (bits 255:0) and ``u_tap_0b`` (bits 511:256), bank 1 is ``u_tap_1a`` and ``u_tap_1b``, all 64x256 at address = bin.
After a core reset bank 0 is active and bank 1 is the shadow.
The host fills a 512-bit staging register with 16 writes and commits it to one row of the shadow bank.
The tap memories are not cleared by any reset.

A swap is armed by a register write.
Each lane then switches to the other page at its own next turn, which the top recognizes by ``tap_first`` on that lane's request for slot 0.
Every request of that lane from then on reads the new page.
A lane that has made no tap request for 18 cycles is not running, counts as switched, and reads the new page when it starts.
The swap is complete when all four lanes have switched, and the shadow bank is then the former active bank.
A commit while a swap is pending is refused with a busy status, and the register handshake completes as usual.
Arming while a swap is pending has no effect.

Tap crossbar
~~~~~~~~~~~~

Each running lane makes one tap request per slot time.
A round-robin arbiter grants one request per cycle, so the longest wait is 3 cycles.
Four requests in one cycle are granted in round-robin order, starting after the lane granted last.
The granted lane's page selects the bank to read, and the bank's output passes through a 2:1 bank select onto one return bus of the first ``TAPS`` x 16 bits that runs along the north strip to every lane.
``tap_valid`` is raised to the granted lane only, in the cycle in which its set is on the bus.

Register port
~~~~~~~~~~~~~

The host port is a four-phase request and acknowledge handshake on ``cfg_clk``.
The port registers the request and the command (``cfg_we``, ``cfg_addr`` and ``cfg_wdata``) on ``cfg_clk``.
The registered request is synchronized to ``core_clk``, and the core loads the registered command when it starts the access.
The access is done there, and the acknowledge is synchronized back.
Accesses to a lane's page are forwarded over that lane's register bus.

Estimate stream
~~~~~~~~~~~~~~~

Each lane sends one record per slot time on ``rec_valid`` and ``rec_data``.
The top adds the lane number above the record and queues up to 16 records.
Records that arrive in one cycle are queued in lane order, lane 0 first.
A record that finds the queue full is dropped and counted in ``EST_DROPS``.
``est_data`` and ``est_valid`` come straight from registers.
``est_ready`` is used in the same cycle as the load enable of those registers, so a record moves on every edge at which ``est_valid`` and ``est_ready`` are both high.
At most 4 records arrive per slot time and 9 can leave, so the queue only fills under backpressure.

Clocks, resets and test
-----------------------

============== =========== ================================ ==================
clock          period      enters                           domain of
============== =========== ================================ ==================
``core_clk``   0.888889 ns north edge, centre               top and lanes
``adc_clk_n``  8 ns        south edge, below lane n         lane n
``dac_clk_n``  8 ns        south edge, below lane n         lane n
``cfg_clk``    20 ns       north edge                       top
``scan_clk``   5 ns        north edge, shift mode only      top and lanes
============== =========== ================================ ==================

The converter clocks are locked to the ring RF with unknown phase, so they are timed as asynchronous.
Every domain root has a clock mux, selected by ``scan_mode``, inside the level that owns the domain.

Each clock domain has its own active-low reset.
A reset is asserted asynchronously and released through a reset synchronizer, and functional registers use the synchronized reset synchronously.
When one domain is reset alone, the far side of every crossing attached to it sees a synchronized peer-in-reset flag, flushes its half and holds its port idle.

Full scan is inserted after synthesis, in chains of at most 360 flops within one clock tree.
A lockup latch is placed wherever a chain must cross trees.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the lanes.
A lane is sized for a starting utilization of 52%, counted as standard cells and macros over the core area after synthesis and before scan insertion.

============================== ===================== ===================================================================
quantity                       plan                  derivation
============================== ===================== ===================================================================
lane macro area                6,947 um2             four 64x256 (33.25 by 46.8 um) and two 128x64 (16.72 by 21.6 um)
lane standard-cell area        about 2,930 um2       about 24,000 cells, tap holding register included
lane area                      about 19,000 um2      (macro area + standard-cell area) / 0.52
lane width                     116 um                two history columns of 33.25 um and a logic column of about 49.5 um
lane height                    163 um                lane area / width, of which the north 95 um holds two stacked 64x256
die width                      about 505 um          four lanes and three 10 um channels make 494 um, plus edge clearance
die height                     about 253 um          4 um south row band, 163 um lanes and 75 um north strip make 242 um,
                                                     plus the channel under the strip and edge clearance
aspect ratio                   2:1                   long side facing south
============================== ===================== ===================================================================

These figures rest on the planned cell count.
They are derived again by the same steps from the count of the first synthesis (runs record, first synthesis and trial placement).

============================== ===================== =====================================
figure                         plan                  first synthesis
============================== ===================== =====================================
``TAPS``                       32                    24
lane cells                     about 24,000          32,356 (33,624 placed)
lane standard-cell area        about 2,930 um2       3,911 um2
top cells                      about 15,000          10,374 (12,533 placed)
lane core                      116 by 163 um         116.5 by 179.8 um
die outline                    about 505 by 253 um   507.3 by 263.3 um (1.93:1)
============================== ===================== =====================================

The lane is taller than planned because its standard-cell area is a third larger, and the south part below the history columns is about 86 um instead of 69 um.

Lanes
~~~~~

The four lanes are placed in a row along the south edge, ``u_lane_0`` at the west, all in R0, with 10 um channels between them.
Their ADC and DAC pins face the converters, and every other lane pin is on the north edge, with ``tap_data`` spread over the whole edge.

Each 64x256 has all its pins on one long edge, which faces west in R0.
The history macros stand in two columns over the north 95 um of the lane, with the logic column between them.
Macros stacked in a column stand 0.96 um apart, because the router cannot reach the lowest pin of the upper macro past the obstruction of an abutted lower one.

============== ============================== ============ ===========
instance       place                          orientation  pins face
============== ============================== ============ ===========
``u_hist_0``   west column, north             MY           east
``u_hist_2``   west column, under u_hist_0    MY           east
``u_hist_1``   east column, north             R0           west
``u_hist_3``   east column, under u_hist_1    R0           west
============== ============================== ============ ===========

The logic column holds the history, tap holding and tap registers and the FIR.
The south 69 um holds ``u_state_0`` and ``u_state_1`` beside the estimator, the sequencer, the kick path, and the receive and transmit FIFOs next to the converter pins.

North strip
~~~~~~~~~~~

The top's own logic and macros fill a strip of about 75 um along the north edge.
A row band of 4 um along the south edge holds the buffers of the converter ports.

The four tap macros stand at the centre of the strip as two mirrored pairs.
``u_tap_0a`` and ``u_tap_1a`` stand on either side of the logic column for bits 255:0, and ``u_tap_0b`` and ``u_tap_1b`` on either side of the column for bits 511:256, each with its pins facing its column.
The macro west of a column is in MY and the one east of it in R0.
The return bus leaves the columns southward and runs west and east in the band below the macros.
The register port and the estimate stream are placed at the north edge near the centre, next to their pins.

Routing layers and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes route on M1 to M6, with their pins on M5.
The top routes on M1 to M7, and M8 and M9 carry only power.

The chip keeps a third of the M7 tracks for RF-timing buses that cross over the block.
M7 runs north-south at a pitch of 64 nm, which gives about 7,900 tracks across the die, so about 2,630 of them are kept free.
The top places M7 routing blockages in evenly spaced north-south bands that together cover a third of the width, and leaves the space between them for its own M7 routes and power vias.

The lane grid has M1 rails and M5 and M6 straps, with its supply pins on M6.
The top grid has M1 rails in the strip and an M8 and M9 mesh, joined to the lanes' M6 straps by via stacks placed between the M7 bands.
Over the lanes the grid carries five M7 strap pairs in each gap between the reserved bands (one in the middle and two on each side, 4 and 8 um from it) and an M8 strap halfway between each two of the mesh, because each lane draws about 40 mW through them; with one pair a gap the static drop at the lanes was 3.3%.

Clock plan
----------

Every domain root has a clock mux wrapper, selected by ``scan_mode``, inside the level that owns the domain.
In ``func`` the mux passes the functional clock, and in ``shift`` it passes ``scan_clk``.
Wide registers that load once per slot time (the tap holding, tap and history registers) are clocked through the clock gate wrapper.

``core_clk`` enters at the centre of the north edge.
The top brings it to the four lane pins as a balanced H-tree, and each lane builds its own tree from its pin.
The top's own core registers and the tap macros are delayed to arrive within 40 ps of the lanes' registers, so that the whole ``core_clk`` domain behaves as one tree.
The estimate-stream registers are part of this domain, and their port budgets count from the mean clock arrival at those registers, not from the port.
The chip's tree must therefore deliver ``core_clk`` to the capture block with the latency that the block has from its port to these registers.

Every port budget of a level counts from the register nearest the mean clock arrival among that level's own registers.
The lanes and the SRAMs are macros to the top, so their registers are left out at the top, and a clock that reaches no register of the top itself (each ``adc_clk_n`` and ``dac_clk_n``) counts from its port.
The block's sign-off and the flat timing across the hierarchy both count from that register, so the budgets mean the same in either.

Each ``adc_clk_n`` and ``dac_clk_n`` enters on the south edge below lane n and runs a short way through the row band to the lane pin, where the lane's own tree starts.
``cfg_clk`` is used only by the top's side of the register port.

In ``shift`` every tree is driven by ``scan_clk`` through its mux, and the trees differ in insertion delay by some hundreds of picoseconds.
Each scan chain therefore stays within one clock tree, and a lockup latch is placed wherever a chain must cross trees.
At the top, ``scan_clk`` reaches the four lanes' ``scan_clk`` pins through a balanced tree of its own, built on the routed top by the ECO stage, and delay cells ahead of the scan inputs of the top's clock muxes bring the top's registers in ``shift`` onto the lanes' registers.
The ports into the lanes and the paths between top and lanes then need hold repair only for the spread within the trees, not for the difference between them.
Capture mode is not signed off.

Budgets
-------

Lane latency
~~~~~~~~~~~~

The latency runs from the lane input register (the receive FIFO storage, written on ``adc_clk``) to the DAC output register.
The kick of the sample popped in slot time n is written into the transmit FIFO at phase ``TX_CYCLE`` of slot time n+2.
The table assumes that each placement register holds the earliest phase that the placement rule allows.

.. list-table::
   :header-rows: 1
   :widths: 64 20 16

   * - step
     - length
     - worst case
   * - ADC edge to the pop, through two core flops with up to one cycle of phase, and two cycles of placement margin
     - 5 cycles
     - 4.4 ns
   * - pop at phase ``POP_CYCLE`` of slot time n to phase 0 of slot time n+2
     - 18 - ``POP_CYCLE`` cycles
     - 16.0 ns
   * - phase 0 of slot time n+2 to the ``dac_clk`` edge that first samples the write, which falls 3T - dt to 4T - dt after the start of the cycle in which the kick is pushed (see Receive and sequencing)
     - up to ``TX_CYCLE`` + 4 cycles, 12 at ``TX_CYCLE`` 8
     - 10.7 ns
   * - second ``dac_clk`` synchronizer flop and the load of the DAC output register
     - 2 converter cycles
     - 16.0 ns
   * - total
     -
     - 47.1 ns

With the crossing delays that the constraints allow (up to one core period on each receive crossing and 600 ps on each transmit crossing), the worst case is 47.1 ns against the limit of 64 ns.
The shortest case is 34 cycles (30.2 ns) with no crossing delay, and no less than 29.6 ns with them, because only the delay of the transmit toggle, at most 600 ps, moves the sampling ``dac_clk`` edge earlier.
For given converter phases the latency takes one value in that range.
It keeps that value after every converter restart because every clock is locked to the ring RF.

The shortest interval from pop to transmit write is 10 cycles (``POP_CYCLE`` 8, ``TX_CYCLE`` 0).
The datapath from the pop to the saturated kick must therefore take at most 10 cycles at every setting.

Clock trees
~~~~~~~~~~~

======================================================== ======== ======
figure                                                   limit    plan
======================================================== ======== ======
``core_clk`` insertion, lane pin to lane registers        350 ps   300 ps
``core_clk`` insertion, block port to lane pins (H-tree)           230 ps
``core_clk`` insertion, block port to any register        595 ps   530 ps
``core_clk`` skew within a lane                           80 ps    60 ps
``core_clk`` skew across top and lanes                    100 ps   90 ps
converter clock insertion, block port to lane registers   350 ps   250 ps
converter clock skew                                      80 ps    40 ps
======================================================== ======== ======

Boundary timing
~~~~~~~~~~~~~~~

The tap return is the main path between the levels.
It launches at a tap macro on the top's tree, passes the bank select and the shared return bus, and lands on a lane's holding register.
The 64x256 has only a typical timing view, so its arcs carry a 10% derate at every corner, and the figures below that include it are estimates.

=================================================== ===============================================================
check                                               figure
=================================================== ===============================================================
macro clock-to-output                               218 ps typical, 196 ps early with the 10% derate
hold                                                196 ps of macro output against about 110 ps
                                                    (100 ps of skew and 10 ps of hold uncertainty)
setup, farthest lane                                about 600 ps of the 889 ps period with derates, leaving about
                                                    264 ps after the 25 ps uncertainty to cover the skew
=================================================== ===============================================================

Every other signal between the levels leaves a register and is captured by a register within a few microns of the pin.

On the estimate stream, ``est_ready`` is the load enable of the ``est_data`` and ``est_valid`` registers in the same cycle.
About 514 ps remain for the input path after the 350 ps input delay and the 25 ps uncertainty.
``est_data`` and ``est_valid`` leave registers placed beside their pins, with about 464 ps after the 400 ps output delay and the uncertainty.

Hold repair
~~~~~~~~~~~

Every SRAM input needs 50 ps of hold at every corner.
There are 528 such nets at the top and about 670 in each lane.
With a driving register up to 80 ps away on the clock tree, each net would need four or five BUFx2 at FF, which with shift-mode hold would reach 9 to 10% of the top's standard-cell area.
The registers that drive a macro are therefore placed beside it on its own clock branch, and hold repair may use the HB delay cells of the PDK.

======================================================== ========= ==========
figure                                                   limit     plan
======================================================== ========= ==========
hold-repair cells, share of standard-cell area per level  10%       under 7%
======================================================== ========= ==========

Most of the planned repair is at SRAM inputs and in ``shift``.

Static IR drop
~~~~~~~~~~~~~~

The drops of the two levels add, so the limit of 3% per rail is shared out between them.
The top takes the larger share because its grid carries the current of all four lanes to the supply.
The drop is judged at the typical supply of 0.70 V.

==================================================== ========================================================
item                                                 figure
==================================================== ========================================================
lane share                                           1.0% (7 mV), fed at the lane's M6 supply pins
top share                                            2.0% (14 mV), fed at an assumed bump array of 50 um pitch
                                                     per rail, about 50 feed points per rail
macro power counted                                  2 mW per 64x256 and 1 mW per 128x64
macro power per lane                                 10 mW
macro power through the top grid                     48 mW (four lanes and the four tap macros)
==================================================== ========================================================

The bump array is an assumption about the chip, and the integration notes state it.

Threshold voltage and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================= ========== ==========
figure                                    limit      plan
========================================= ========== ==========
SLVT cells, share of all cells            35%        under 25%
channels between lanes                    12 um      10 um
========================================= ========== ==========

The SLVT share is limited by the leakage budget of the chip.
