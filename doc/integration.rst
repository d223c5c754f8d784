Chadron-BBFB integration notes
==============================

``bbfb`` is a hard block in ASAP7 that the feedback chip places unchanged.
It holds four copies of the hardened lane ``bbfb_lane`` (``u_lane_0`` to ``u_lane_3``, west to east) along its south edge, and the top's tap store, crossbar, register port and estimate stream in a strip along its north edge.
The function is given in the Chadron-BBFB specification, and the ports and registers in the Chadron-BBFB interface.
The limits that the figures below are held to are the specification's (section Budgets).

Every figure on this page comes from the runs below, on the block of the current sources: the register port samples its inputs on the rising edge of ``cfg_clk``, and the transmit crossings are bounded to 600 ps each way.
The lane was built by the flow of commit a846118 and signed off at that commit.
The top was built on the lane's views by the flow of commit b15416d to its threshold swap, by the flow of commit df22e44 from its trim to its split ECO (trim, port ECO, split ECO), and by the flow of commit 7c15437 from its hold recast on (hold recast, grid ECO), and was signed off at commit 7c15437 after the lane; the flat timing, level shares, hand-off views and read-back were run on the two sign-off databases at the same commit.
The power and IR run of the top alone was not made again, and its row names release 1.0's top, whose register port took its command from the pins.
The GDS hashes are lane ``df169d07`` and top ``9e8b5857``.

===================== ===================================================================================
run                   what it is
===================== ===================================================================================
lane sign-off         ``signoff run signoff/bbfb_lane.toml``
top sign-off          ``signoff run signoff/bbfb.toml`` after the lane's, on the routed top, each lane
                      counted in power and IR with its own run's power
top power and IR      ``signoff run signoff/bbfb.toml --only power,ir``, which counts the top alone
flat timing           ``make check-flat-timing`` on both levels' sign-off databases
level shares          ``make check-level-shares`` on the same databases
lane latency          ``make check-latency``, an RTL simulation of the lane
read-back             ``make check-handoff`` on the views of ``make handoff``
===================== ===================================================================================

Sign-off status
---------------

============= ====================================================== ==============
level         verdict                                                run
============= ====================================================== ==============
``bbfb_lane`` SIGNOFF PASS                                           lane sign-off
``bbfb``      SIGNOFF PASS                                           top sign-off
============= ====================================================== ==============

The block is not signed off.
The flat timing across the hierarchy meets setup and hold but fails its transition check on 34 of the top's pins at SS (see Timing), the top's hold-repair cells are over their 10% share, and the Liberty views of the top read its ports better than flat timing does (see Hand-off views).

Outline and pins
----------------

============= ========================= =============================================================
level         outline                   pins
============= ========================= =============================================================
``bbfb``      507.276 by 263.250 um     converter ports of lane n on the south edge below
                                        ``u_lane_n``, every other port on the north edge with
                                        ``core_clk`` at the centre
``bbfb_lane`` 118.692 by 181.980 um     converter ports on the south edge, every other pin on the
                                        north edge
============= ========================= =============================================================

The long side of the block faces south toward the converters.
Pin layers and exact positions are those of the LEF abstract.

Timing
------

Setup and hold slack in ps, with extracted parasitics and 5% OCV, from the lane sign-off, the top sign-off and the flat timing run.
These are estimates, because every level's worst slack is taken over paths through the SRAM macros.

======== ====== ========== ========== ========== ========== ========== ==========
mode     corner lane setup lane hold  top setup  top hold   flat setup flat hold
======== ====== ========== ========== ========== ========== ========== ==========
func     SS     +16.8      +29.0      +26.1      +17.9      +2.8       +17.9
func     TT     +119.5     +16.4      +204.3     +11.1      +176.6     +11.1
func     FF     +147.9     +5.5       +283.9     +2.9       +270.4     +2.9
shift    SS     +2185.4    +29.0      +3150.7    +17.9      +2161.5    +17.9
shift    TT     +2233.6    +16.4      +3405.2    +11.1      +2204.1    +11.1
shift    FF     +2260.4    +5.5       +3547.8    +2.9       +2231.2    +2.9
======== ====== ========== ========== ========== ========== ========== ==========

The flat run counts the block's port budgets from the same registers as the top's sign-off, and its constraints hold the 600 ps transmit bounds of each lane.
Its transition check fails in every session: at SS 34 of the top's own pins are over the kit's 320 ps limit (worst 554.7 ps), 21 at TT and 17 at FF; 14 of them are port buffers of ``scan_out`` fed by the lanes' ``scan_out`` pins, the others repeaters, a gate and five capture registers of the estimate queue.
No lane input pin is over the limit. The top's own sign-off, which reads the lanes by their views, meets the limit on the same pins.

============================= =================== ============ ==============
level                         hold-repair cells   SLVT cells   run
============================= =================== ============ ==============
``bbfb_lane``                 5.06% (3,241)       6.08%        level shares
``bbfb``                      5.38% (1,773)       10.45%       level shares
block (top and four lanes)    5.09% (14,737)      6.50%        level shares
============================= =================== ============ ==============

The hold-repair share is of standard-cell area, and the SLVT share is of cells.

Clocks
------

The clock tree figures are in ps at SS in ``func``, from the flat timing run.
Arrivals count from the block's clock ports.

========================================================= ========== ========== ========== ==========
figure                                                    u_lane_0   u_lane_1   u_lane_2   u_lane_3
========================================================= ========== ========== ========== ==========
``core_clk`` skew within the lane                         34.6       34.6       34.6       34.6
``core_clk`` insertion from the lane pin                  280.4      265.7      266.2      277.3
top's ``core_clk`` wire from its last buffer to the pin   75.6       3.3        6.0        59.1
``adc_clk_n`` skew                                        6.0        6.0        6.0        6.0
``adc_clk_n`` insertion from the block port               109.3      108.8      108.9      111.1
``dac_clk_n`` skew                                        2.2        2.2        2.2        2.2
``dac_clk_n`` insertion from the block port               91.7       92.2       91.7       93.3
========================================================= ========== ========== ========== ==========

Over all 17,009 ``core_clk`` registers of the block, the skew is 71.4 ps and the insertion from the block port is 430.9 to 502.3 ps.
A lane pin has no timing node in the flat netlist, so its arrival is placed between the top's buffer and the lane's first clock cell in proportion to the Elmore delays of the two parasitic networks joined at the pin.

The port budgets of the estimate stream (0.4 ns out, 0.35 ns in) count from the mean ``core_clk`` arrival at the top's own registers, not from the ``core_clk`` port.
The chip's ``core_clk`` tree must therefore reach the capture block's registers with the latency below, measured from the block's ``core_clk`` port, at each corner.

====== ========================== ===================================== ==============
corner mean ``core_clk`` arrival   largest offset of a port register     run
====== ========================== ===================================== ==============
SS     445.6 ps                   17.7 ps                               top sign-off
TT     340.2 ps                   13.0 ps                               top sign-off
FF     285.2 ps                   10.9 ps                               top sign-off
====== ========================== ===================================== ==============

The port registers are those behind ``est_data``, ``est_valid`` and ``est_ready``.
These arrivals are midway between the early and the late arrival at each register.

Lane latency
------------

From the ADC edge that writes a sample to the DAC edge that loads its kick, the lane latency is 31.0 to 45.4 ns over a sweep of 162 converter phase points (lane latency run).
At every point the latency is unchanged after a lone reset of each converter domain.
The figure holds once software has set ``POP_CYCLE`` and ``TX_CYCLE`` by the placement rule of the specification (section Receive and sequencing), which must be done again after every core reset.

Power and IR drop
-----------------

Power is taken on the testbench's sustained workload in ``func`` at TT.
The top's sign-off counts each lane with its own run's power.

============================= ========== ====================== ====================================
level                         power      of which SRAM macros   run
============================= ========== ====================== ====================================
``bbfb_lane``, each           39.6 mW    29.0 mW                lane sign-off
``bbfb`` alone, release 1.0   27.9 mW    20.7 mW                top power and IR
block (top and four lanes)    186.6 mW                          top sign-off
============================= ========== ====================== ====================================

The static IR drop is judged at the typical supply of 0.70 V.
The feed is the set of shapes that the analysis held at the supply for each rail.

============= ==== ================ ========================================================== ==================
level         rail worst drop       feed                                                       run
============= ==== ================ ========================================================== ==================
``bbfb_lane`` VDD  0.22% (1.51 mV)  the lane's 42 M6 supply straps, 4.32 um apart              lane sign-off
``bbfb_lane`` VSS  0.22% (1.53 mV)  the lane's 42 M6 supply straps, 4.32 um apart              lane sign-off
``bbfb``      VDD  1.44% (10.1 mV)  20 M9 straps, 25 um apart, each over its full 261.1 um     top sign-off
``bbfb``      VSS  1.48% (10.3 mV)  20 M9 straps, 25 um apart, each over its full 261.1 um     top sign-off
============= ==== ================ ========================================================== ==================

The top's figure counts each lane's current through the top's grid, with the lane's whole current on one node at its centre, and is worst at those nodes.
The top's run holds each M9 strap at the supply over its whole length, a more favourable feed than the bump array of 50 um pitch per rail that the specification assumes, so a chip that feeds the block through bumps must check the drop again.

Routing over the block
----------------------

The chip keeps a third of the M7 tracks over the block for its RF-timing buses.
The block's LEF blocks M7 only where the block's own M7 wires run, so chip routes may use any other M7 track over the block.
M8 and M9 carry only the block's power mesh, whose supply pins the LEF shows.

On release 1.0's top (not measured again on this build) the LEF blocks 11.93% of the outline on M7, in 825 rectangles over 1,784 of the 7,926 M7 tracks, and nothing in the 14 reserved bands (12 um wide at a 36 um pitch); 6,142 tracks (77.5%) are open over the whole height.
Most of the blocked M7 is the top's own supply straps over the lanes.
M1 to M6 are blocked over the whole outline, and VDD and VSS are pins on M8 (39 shapes each) and M9 (20 each).

Resets
------

Each clock domain has its own active-low reset, which may be asserted asynchronously and in any order, and is released through a synchronizer in its own domain.

================ ============= ==========================
reset            clock         edge
================ ============= ==========================
``core_rst_n``   ``core_clk``  north
``cfg_rst_n``    ``cfg_clk``   north
``adc_rst_n_n``  ``adc_clk_n`` south, below ``u_lane_n``
``dac_rst_n_n``  ``dac_clk_n`` south, below ``u_lane_n``
================ ============= ==========================

Every clock must run while a reset is asserted, because each minimum length counts cycles of the slowest clock that must see that reset.
The minimum lengths and the effect of each reset are given in the Chadron-BBFB interface, section Resets.
In ``shift`` every reset must be held inactive.

Hand-off views
--------------

``make handoff`` writes these views of each level into ``build/handoff/``.

============== ======================= ==================================================================
view           files                   notes
============== ======================= ==================================================================
layout         GDS                     the SRAM cells are empty, because the PDK has no layout for them
abstract       LEF                     outline, pins, M7 obstructions and supply pins
timing model   Liberty at SS, TT, FF   one corner a session, without the clock port's driving cell
netlist        Verilog                 routed, with scan chains and clock trees
parasitics     SPEF at SS, TT, FF      one extraction, because the PDK has one set of RC rules
constraints    SDC                     ``func`` and ``shift``
============== ======================= ==================================================================

The GDS of each level is the one that its sign-off run read.
The top's views were read back as a chip reads them (``make check-handoff``): the block placed as a macro in a one-instance wrapper with its LEF and Liberty, timed with the hand-off SDC, and each port's slack compared with flat timing of both levels' routed netlists.
Every port is present in both, but the views read the ports better than flat timing does, so they are optimistic and must not be used alone for the chip's sign-off at the block's boundary.

====== ====== ==================== ==================== ====================
mode   corner worst setup (ps)     worst hold (ps)      ports over 10 ps
====== ====== ==================== ==================== ====================
func   SS     420.6 (core_rst_n)   34.1 (est_ready)     243 of 588
func   TT     339.4 (core_rst_n)   22.9 (est_ready)     182 of 588
func   FF     295.4 (core_rst_n)   17.1 (est_ready)     149 of 588
shift  SS     105.8 (scan_in[34])  54.6 (scan_in[0])    609 of 802
shift  TT     68.0 (scan_in[34])   39.2 (scan_in[0])    585 of 802
shift  FF     53.3 (scan_in[37])   30.7 (scan_in[0])    502 of 802
====== ====== ==================== ==================== ====================

The largest setup figures are on ports that the SDC bounds with ``set_max_delay -ignore_clock_latency`` (the resets and the register port's inputs), which a Liberty view cannot carry; on the scan inputs, clocked in shift, setup differs by up to 105.8 ps at SS.
The views are written by OpenSTA's ``write_timing_model``, which sets the derates aside, so their setup and hold arcs leave out the block's own 5% OCV, and each clock-to-output arc is the latest arrival alone.

Estimates
---------

The SRAM macros of the PDK have a typical timing view only, which sign-off uses at every corner with a 10% derate.
Every figure that rests on these models is an estimate: the slack figures, the Liberty views of both levels, power and IR drop.
The hold-repair and SLVT shares and the lane latency do not rest on them.
