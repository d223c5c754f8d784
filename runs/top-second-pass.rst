Top second pass
===============

The first routed top (see the top first pass) kept its routed database through the ECO and failed sign-off on unbuffered scan nets, hold in both modes and router markers.
This pass ran the ECO's repair and a full new route on the top, with the lanes' shift clock rebuilt, and then trimmed the shift balance on the routed database.
The lane was not touched: its database, views and GDS are those of the lane's sign-off run.

Router markers and the extraction
---------------------------------

The router's own checker (``drt::check_drc``), run by hand on a 27 x 24 um box of the crossbar band, found 26 markers on the routed database as the detailed route wrote it, and 58,917 on the ECO's output, which had been written after ``extract_parasitics`` in the same session.
Writing a routed database after extraction loses the router's patches, so the ECO writes its database before extracting, and copies it where it keeps the routing.

Shift clock to the lanes
------------------------

The first top reached the lanes' ``scan_clk`` pins over a net buffered as data, from 88 to 479 ps at SS, with 0.41 ns of slew at lanes 0 and 1, while the top's registers took ``scan_clk`` through the clock muxes and the ``core_clk`` tree.
The ECO's shift session (``flow/pnr/scan_clock.tcl``) now replaces those buffers by an H-tree of SLVT repeaters, at most 100 um apart, and adds delay cells ahead of the scan inputs of the top's two clock muxes until the top's registers sit on the lanes' registers.
Its summary, on the placement estimate at SS:

.. code-block:: text

   scan clock: lane pins 479.2 445.8 181.7 88.2 ps, top registers mean 494.0 ps over 2259 (0 on the falling edge), lane tree path 308.1 ps, lane registers 112.9 ps after the top's
   scan clock: 1 buffers removed, 12 placed
   scan clock: lane pins 256.7 256.4 256.0 255.6 ps, top registers mean 493.0 ps over 2259 (0 on the falling edge), lane tree path 308.1 ps, lane registers 71.4 ps after the top's
   scan clock: lane pins 256.7 256.4 256.0 255.6 ps, top registers mean 570.2 ps over 2259 (0 on the falling edge), lane tree path 308.1 ps, lane registers -5.8 ps after the top's
   scan clock: 4 delay cells ahead of the clock muxes

Repeaters 45 um apart gave 309 ps at the lane pins on the same estimate, 70 um 265 ps and 100 um 257 ps; the pins stand up to 460 um from the port, so the top's registers take the rest of the balance.

ECO and routing
---------------

The incremental global router had not finished the 1,675 nets of the functional repair after 35 minutes, so the top's ECO now routes globally afresh (no overflow, 459,183 um).
The detailed route went from 14,735 violations to 6,096, 5,343, 592, 103, 28, 6 and 0, and the whole ECO took 80 minutes on eight threads, against 139 minutes for the first route.

.. code-block:: text

   func, extracted: setup SS -90.3 ps (tns -1598.9), hold SS -10.0 ps, hold FF -23.6 ps (tns -897.8), hold TT -17.1 ps
   slew and load violations: 480
   after the ECO, extracted: setup SS -59.5 ps (tns -80.8), hold SS 20.0 ps, hold FF -4.8 ps (tns -24.1), hold TT 5.2 ps
   func, after the swap: setup SS 10.3 ps, hold SS 24.9 ps, hold FF 3.0 ps, hold TT 12.0 ps
   shift, after the swap: hold SS -24.8 ps, hold FF -74.1 ps, hold TT -51.5 ps

Sign-off of the second route
----------------------------

``signoff run signoff/bbfb.toml --record`` on this database: SIGNOFF FAIL with 20 checks passing.
Routing, drc and lvs found nothing (each failed only on its pending row, which is now removed), and functional setup and hold passed at every corner.
What failed:

.. code-block:: text

   OPEN  crossings  fail other/u_lane_*.scan_out: u_register_port.cfg_running: matches no crossing that an earlier entry has not taken
   OPEN  electrical fail slew/func/SS: 44 pins over; worst u_estimate_queue.g_capture[0].value[7]$_DFF_P_/SI 0.8213 ns (at most 0.32)
   OPEN  slack      fail hold/shift/FF: -0.083101 ns (at least 0), adc_data_2[6] to u_lane_2/adc_data[6]; 93 of 7428 endpoints miss
   FAIL  grid       fail pins: 32 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_clk_lanes_buffer_0/VDD, ...

The crossing entry named a register that no longer ends a chain.
The slew misses are the chain heads behind the scan inputs' port buffers, which stand at the ports: the ECO's repair saw the nets of its new cells without parasitics.
The shift hold misses are the converter ports into the lanes: routed and extracted, the lanes' shift tree reached the pins at 288 ps at FF, later than its estimate, so the lanes' registers came after the top's.
The open supply pins are the ECO's scan clock cells, which ``global_connect`` skipped because they were marked don't-touch.

Flat timing of the same database (``make check-flat-timing``):

.. code-block:: text

   mode   corner  check  worst_slack_ps  total_negative_slack_ps  violating_endpoints  verdict
   func   SS      setup  -40.4           -253.2                   14                   fail
   func   SS      hold   24.9            0.0                      0                    pass
   func   TT      hold   12.0            0.0                      0                    pass
   func   FF      hold   3.0             0.0                      0                    pass
   shift  SS      hold   -8.7            -8.8                     2                    fail
   shift  TT      hold   -39.1           -1450.3                  60                   fail
   shift  FF      hold   -66.2           -4512.5                  214                  fail
   skew                 core_clk  block  17009  436.5  524.8  481.0  88.3   100  pass
   insertion_from_port  core_clk  block  17009  436.5  524.8  481.0  524.8  595  pass

Level shares (``make check-level-shares``): top 15,238 cells, hold repair 8.37% of its cell area, SLVT 10.89%; block 162,470 cells, hold repair 5.40%, SLVT 6.53%.

Trim on the routed database
---------------------------

The new stage ``7_trim`` (``flow/pnr/eco_trim.tcl``, flow of commit db7c8fa) ran on the swapped database.
Its summary, with three corners in one session:

.. code-block:: text

   before: shift hold SS -24.8 ps, TT -51.5 ps, FF -74.1 ps
   slew and load violations after repair: 49
   round 1, 2 cells: shift hold SS 2.5 ps, TT -32.0 ps, FF -59.1 ps
   round 2, 4 cells: shift hold SS 21.1 ps, TT -12.0 ps, FF -43.8 ps
   round 3, 6 cells: shift hold SS 15.8 ps, TT 8.0 ps, FF -28.4 ps
   round 4, 8 cells: shift hold SS 7.8 ps, TT 12.0 ps, FF -13.0 ps
   round 5, 10 cells: shift hold SS -25.7 ps, TT -3.5 ps, FF 2.3 ps
   round 5 taken back: shift hold SS 7.8 ps, TT 12.0 ps, FF -13.0 ps
   cells new or resized: 78
   cells added: 8, nets routed again: 152, router violations: 0
   after, extracted: shift hold SS -24.7 ps, TT -1.0 ps, FF -0.4 ps

The stage took 40 minutes, most of it in the detailed route (2,185 violations in its first pass, 0 at the end).
Each pair of delay cells moves the top's registers in shift later by about 15 ps at FF and 30 ps at SS, so the ports into the lanes, which need the delay at FF, and the paths out of the lanes, which lose it at SS, cannot both be met this way.
The slew repair ran without the platform's wire RC and dont-use list, so it only resized 70 cells and left the chain heads over the limit.

Sign-off of the trimmed top
---------------------------

``signoff run signoff/bbfb.toml --record``: SIGNOFF FAIL with 23 checks passing.
Crossings and grid failed only because their pending rows still stood; both now pass and the rows are removed.
Routing, drc (0 violations in the deck's judged rules), lvs, functional setup (+9.8 ps at SS) and functional hold (+1.3 ps at FF, +11.9 ps at TT, +25.1 ps at SS) pass.
Still open:

.. code-block:: text

   OPEN  electrical fail slew/func/SS: 35 pins over; worst u_estimate_queue.g_capture[0].value[7]$_DFF_P_/SI 1.097 ns (at most 0.32)
   OPEN  slack      fail hold/shift/SS: -0.024658 ns (at least 0), u_lane_1/rec_data[48] to u_estimate_queue.g_capture[1].value[48]$_DFF_P_/D; 21 of 7428 endpoints miss
                    fail hold/shift/TT: -0.000996 ns (at least 0), u_lane_1/rec_data[48] to u_estimate_queue.g_capture[1].value[48]$_DFF_P_/D; 1 of 7428 endpoints miss
                    fail hold/shift/FF: -0.009901 ns (at least 0), adc_data_2[6] to u_lane_2/adc_data[6]; 32 of 7428 endpoints miss
   OPEN  power, ir  the locked fakeram7_128x64 entry

Flat timing of the trimmed top (``make check-flat-timing``):

.. code-block:: text

   mode   corner  check  worst_slack_ps  total_negative_slack_ps  violating_endpoints  verdict
   func   SS      setup  -42.8           -240.7                   14                   fail
   func   SS      hold   25.1            0.0                      0                    pass
   func   TT      hold   11.9            0.0                      0                    pass
   func   FF      hold   1.3             0.0                      0                    pass
   shift  SS      hold   -38.8           -714.4                   46                   fail
   shift  TT      hold   -9.6            -44.8                    8                    fail
   shift  FF      hold   -12.7           -349.0                   34                   fail
   skew                 core_clk  block     17009  436.5  525.0  481.3  88.5   100  pass
   insertion_from_port  core_clk  block     17009  436.5  525.0  481.3  525.0  595  pass
   insertion_from_pin   core_clk  u_lane_3  3698   490.4  525.0  504.9  394.6  350  fail

The functional setup miss is the tap return from the crossbar's select register into the lanes' holding registers, where flat timing sees the top's long wire to the lane pins and the lane's input wire together; the top's own sign-off, which times the lanes by their views, meets setup.
Level shares: top 15,246 cells, hold repair 8.37% of its cell area, SLVT 10.89%; block 162,478 cells, 5.40% and 6.53%.
The top's hand-off views (``make abstract-top``, ``make handoff``) were built from this database.
Every figure with an SRAM path rests on the typical-only SRAM models and is an estimate.

Next: hold repair on both sides of the lane boundary in shift (the rec_data paths at SS and the converter ports at FF) in the trim stage, and its slew repair with the platform's wire RC, then a new trim and sign-off.
