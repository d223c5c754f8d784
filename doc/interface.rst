Chadron-BBFB interface
======================

This page gives what is seen at the ports and registers of ``bbfb`` and ``bbfb_lane``.
The function behind them is in the specification.

Block ports
-----------

Lane n (0 to 3) has its converter ports on the south edge, below ``u_lane_n``.
Every other port is on the north edge.

=============== ===== ===== ============= ==========================================
port            dir   width clock         function
=============== ===== ===== ============= ==========================================
``core_clk``    in    1                   core clock, 1.125 GHz
``core_rst_n``  in    1                   core reset, active low
``adc_clk_n``   in    1                   ADC clock of lane n, 125 MHz
``adc_rst_n_n`` in    1                   ADC domain reset of lane n, active low
``adc_data_n``  in    16    ``adc_clk_n`` sample, two's complement
``adc_turn_n``  in    1     ``adc_clk_n`` turn marker, set with the sample of slot 0
``adc_valid_n`` in    1     ``adc_clk_n`` sample valid
``dac_clk_n``   in    1                   DAC clock of lane n, 125 MHz
``dac_rst_n_n`` in    1                   DAC domain reset of lane n, active low
``dac_data_n``  out   16    ``dac_clk_n`` kick, two's complement, 0 when not valid
``dac_valid_n`` out   1     ``dac_clk_n`` kick valid
``cfg_clk``     in    1                   register port clock, 50 MHz
``cfg_rst_n``   in    1                   register port reset, active low
``cfg_req``     in    1     ``cfg_clk``   request
``cfg_we``      in    1     ``cfg_clk``   write (1) or read (0)
``cfg_addr``    in    16    ``cfg_clk``   word address
``cfg_wdata``   in    32    ``cfg_clk``   write data
``cfg_ack``     out   1     ``cfg_clk``   acknowledge
``cfg_rdata``   out   32    ``cfg_clk``   read data, valid while ``cfg_ack`` is high
``est_data``    out   64    ``core_clk``  estimate record, lane number in bits 63:62
``est_valid``   out   1     ``core_clk``  record valid
``est_ready``   in    1     ``core_clk``  capture block ready
``scan_clk``    in    1                   scan shift clock, 200 MHz
``scan_mode``   in    1                   selects ``scan_clk`` at every domain root
``scan_en``     in    1                   scan shift enable
``scan_in``     in    56    ``scan_clk``  chain inputs
``scan_out``    out   56    ``scan_clk``  chain outputs
=============== ===== ===== ============= ==========================================

Scan chains 0 to 7 are the top's own, and chains 8+12n to 19+12n are those of lane n.

Register port
~~~~~~~~~~~~~

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` set, and holds them until ``cfg_ack`` is high.
The block raises ``cfg_ack`` when the access is done, with ``cfg_rdata`` valid for a read.
The host then lowers ``cfg_req``, and the block lowers ``cfg_ack``.
A new request may be raised once ``cfg_ack`` is low.
``cfg_rdata`` is 0 while ``cfg_ack`` is low, and 0 for a write.
Every address is acknowledged. A read of an unmapped address returns 0, and a write to one has no effect.

The port samples ``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` on the rising edge of ``cfg_clk``, whose period is 20 ns.
Each input must be settled within 9 ns of a rising edge, so that it is stable at the next one.

Estimate stream
~~~~~~~~~~~~~~~

A record moves on each rising edge of ``core_clk`` at which ``est_valid`` and ``est_ready`` are both high.
``est_data`` holds its value while ``est_valid`` is high and ``est_ready`` is low.
The queue holds 16 records, and one more can wait in the ``est_data`` register.
Free space is judged before a departure in the same cycle, so a record that arrives at a full queue in the cycle in which one leaves is still dropped.
``EST_DROPS`` counts one cycle after the queue, and a write that clears it in the cycle of a drop keeps that drop.
The record format is in the specification, with the lane number in bits 63:62.

Converter ports
~~~~~~~~~~~~~~~

A sample is taken on each rising edge of ``adc_clk_n`` at which ``adc_valid_n`` is high.
A kick is presented for one ``dac_clk_n`` cycle with ``dac_valid_n`` high.
``adc_clk_n`` and ``dac_clk_n`` must be exactly 9 periods of ``core_clk``, with any fixed phase.

Lane ports
----------

================================================ ====== ======= ==========================================
port                                             dir    width   function
================================================ ====== ======= ==========================================
``core_clk``, ``core_rst_n``                     in     1       core clock and reset
``adc_clk``, ``adc_rst_n``                       in     1       ADC clock and reset
``adc_data``, ``adc_turn``, ``adc_valid``        in     16,1,1  ADC sample
``dac_clk``, ``dac_rst_n``                       in     1       DAC clock and reset
``dac_data``, ``dac_valid``                      out    16,1    DAC kick
``tap_req``, ``tap_first``, ``tap_bin``          out    1,1,6   tap request, slot 0 flag, bin
``tap_valid``, ``tap_data``                      in     1,384   set returned to this lane (``TAPS`` x 16)
``reg_req``, ``reg_we``, ``reg_addr``            in     1,1,8   lane register bus request
``reg_wdata``                                    in     32      write data
``reg_ack``, ``reg_rdata``                       out    1,32    acknowledge and read data
``rec_valid``, ``rec_data``                      out    1,62    estimate record
``scan_clk``, ``scan_mode``, ``scan_en``         in     1       scan
``scan_in``, ``scan_out``                        in,out 12      chains
================================================ ====== ======= ==========================================

Every lane port other than the converter ports and the scan ports is on ``core_clk``.
``tap_req`` is high for one cycle per request, with ``tap_first`` and ``tap_bin`` valid in that cycle.
``tap_first`` is high on the request for slot 0.
``tap_valid`` is high for one cycle, with the set on ``tap_data``.
``reg_req`` is high for one cycle, with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid.
The lane answers with ``reg_ack`` high for one cycle exactly 2 cycles later, with ``reg_rdata`` valid in that cycle for a read.
``reg_rdata`` is 0 in every other cycle.
``rec_valid`` is high for one cycle per processed slot, with the record on ``rec_data``.

Register map
------------

Addresses are word addresses on ``cfg_addr``.

Global page
~~~~~~~~~~~

======= ============== ====== ===========================================================================
address name           access contents
======= ============== ====== ===========================================================================
0x0000  ``ID``         R      0xBBFB0001
0x0001  ``SWAP``       R/W    write bit 0 = 1 arms a swap; read: [0] swap pending, [1] active bank,
                              which changes when the swap completes, [7:4] lanes switched in the
                              pending swap, an idle lane counting as switched, 0 while no swap is
                              pending
0x0002  ``COMMIT``     R/W    write: [5:0] bin, commits the staging register to that row of the shadow bank;
                              read: [0] swap pending (busy), [1] the last commit was refused
0x0003  ``EST_DROPS``  R/W    records dropped at a full queue, saturating at 2^32 - 1; a write clears it
======= ============== ====== ===========================================================================

Tap staging page
~~~~~~~~~~~~~~~~

======= =================== ====== ==============================================================
address name                access contents
======= =================== ====== ==============================================================
0x0100  ``STAGE0``          R/W    bits 31:0 of the staging register (taps 0 and 1)
...     ...                 ...    ...
0x010F  ``STAGE15``         R/W    bits 511:480 (taps 30 and 31)
======= =================== ====== ==============================================================

The staging register is not reset.

Lane pages
~~~~~~~~~~

Lane n's register a is at 0x1000 + 0x100 n + a, and is forwarded over that lane's register bus with ``reg_addr`` = a.

======= =============== ====== ========= ==================================================================
address name            access reset     contents
======= =============== ====== ========= ==================================================================
0x00    ``CTRL``        R/W    0         [3:0] ``POP_CYCLE``, [7:4] ``TX_CYCLE``, [10:8] ``DEC``,
                                         [15:12] ``K_DC``, [18:16] ``A_IQ``, [23:20] ``K_P``, [27:24] ``K_I``
0x01    ``KICK``        R/W    0         [15:0] ``GAIN`` (signed), [20:16] ``SH``
0x02    ``FREQ_LOW``    R/W    0         [19:0]
0x03    ``FREQ_INIT``   R/W    0         [19:0]
0x04    ``BIN_SHIFT``   R/W    0         [3:0]
0x08    ``MASK0``       R/W    0         gap mask of slots 31 to 0 (1 = bucket filled)
0x09    ``MASK1``       R/W    0         slots 63 to 32
0x0A    ``MASK2``       R/W    0         slots 95 to 64
0x0B    ``MASK3``       R/W    0         [23:0] slots 119 to 96
0x10    ``STATUS``      R/W1C  0         [0] ``FRAMING``, [1] ``RX_OVERFLOW``, [2] ``RX_UNDERFLOW``,
                                         [3] ``TX_OVERFLOW``, [4] ``TX_UNDERFLOW``, [8] running (read only)
0x11    ``PHASE``       R      0         [3:0] ADC phase, [7:4] DAC phase, [8] ADC phase seen, [9] DAC phase seen
0x12    ``TURNS``       R      0         [15:0] turn counter, held while the lane is stopped
======= =============== ====== ========= ==================================================================

A write stores the fields named and ignores other bits, which read as 0.
``POP_CYCLE`` and ``TX_CYCLE`` store values above 8 as 8, ``DEC`` stores values above 4 as 4, ``K_DC`` stores values above 12 as 12, and ``A_IQ`` stores values above 5 as 5.
A read returns the value written, not the working copy.
A write of 1 to a sticky ``STATUS`` bit clears it. If the event recurs in the same cycle, the bit stays set.

Requests that meet
------------------

=========================================================== ===============================================================
case                                                        outcome
=========================================================== ===============================================================
four tap requests in one cycle                              granted one per cycle, round robin after the lane granted last
a commit while a swap is pending                            refused: no memory write, ``COMMIT`` bit 1 set, ack as usual
a staging write while a swap is pending                     performed; the staging register is not used by the swap
arming while a swap is pending                              no effect
a lane setting written in mid-turn                          applies from the next turn
a lane setting written in the last two slot times of a turn applies from the next turn or the one after (order free)
a change of ``POP_CYCLE`` or ``TX_CYCLE``                   the lane stops and starts again at the next turn marker
records from several lanes in one cycle                     queued in lane order, lane 0 first
a record arriving at a full queue                           dropped and counted; the queue is unchanged
``est_ready`` low with a full queue                         ``est_data`` and ``est_valid`` hold; new records are dropped
a receive FIFO write when full                              dropped, ``RX_OVERFLOW`` set
a pop with the receive FIFO empty                           missing slot, ``RX_UNDERFLOW`` set
a transmit FIFO write when full                             dropped, ``TX_OVERFLOW`` set
a DAC read with the transmit FIFO empty                     ``dac_valid`` low, ``TX_UNDERFLOW`` set, wait for the next entry
a sticky status event in the cycle of its clearing write    the bit stays set
=========================================================== ===============================================================

Resets
------

Each reset is asserted asynchronously and released through a reset synchronizer in the domain that it serves.
No port accepts a transfer while the logic behind it is in reset.

=================== ============ ============================================================================
reset               minimum      effect of this reset alone
=================== ============ ============================================================================
``core_rst_n``      160 ns       every core register of the top and lanes to its reset value, every lane
                                 stopped, the estimate queue emptied, the swap state cleared with bank 0
                                 active; ``cfg_ack``, ``est_valid``, ``tap_req`` stay low, and the converter
                                 sides of the FIFOs flush and wait; tap memories and the staging register keep
                                 their contents; samples at the first two or three ``adc_clk_n`` edges after
                                 the release are dropped
``cfg_rst_n``       160 ns       the ``cfg_clk`` side of the register port reset, ``cfg_ack`` low; an access
                                 in progress may or may not be done (order free), and the core side ends it
``adc_rst_n_n``     48 ns        lane n's ADC side flushed, and samples at the first four ``adc_clk_n`` edges
                                 after the release dropped; lane n stops and starts again at the first turn
                                 marker after them
``dac_rst_n_n``     48 ns        lane n's DAC side flushed, ``dac_valid_n`` low; kicks written meanwhile or
                                 before the third ``dac_clk_n`` edge after the release are dropped, and so may
                                 be those of the three cycles after that edge; kicks resume with the same
                                 latency once entries are visible again
=================== ============ ============================================================================

Each minimum covers the two-flop synchronizer of every peer-in-reset flag in the slowest clock that must see it, and the flush of the handshake behind it.
A register access may be made in the first ``cfg_clk`` cycle after any reset is released, and is acknowledged once the core side is out of reset.
