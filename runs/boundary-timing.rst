Boundary timing and the release run
===================================

This record covers the databases of the third pass (flow of commit e4b8870), unchanged.
The top's power and IR were judged under the changed power limits, the flat timing script was brought to the port budgets that the specification now defines, and the remaining flat misses were traced to the lane's Liberty views.
The last section gives the sign-off runs of both levels from which release 1.0 is made.

Power and IR at the top
-----------------------

The top's power limits now give a power to ``fakeram7_64x256`` alone, and the lanes count with their own runs.
``signoff run signoff/bbfb.toml --only power,ir`` on the third-pass top:

.. code-block:: text

   FAIL  power        12 of 13 items passed, 989 s
           fail pending/*: nothing fails under the pending row bbfb:power: remove the row
   FAIL  ir           2 of 3 items passed, 1348 s
           fail pending/*: nothing fails under the pending row bbfb:ir: remove the row
           note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
   figures: power_mw=27.894

The only misses were the two pending rows, which were then removed.
The top alone draws 27.9 mW on the workload at TT (20.7 mW of it in the tap macros), and its static drop was 1.19% on VDD and 1.17% on VSS against 2.0%.
That run gave each lane no power, because a run of these checks alone has no lane run to take it from.
The full sign-off run below gives each lane its own run's 39.7 mW, and the top's drop then fails (see below), so the IR row is back in ``signoff/pending``.

Flat timing
-----------

Three changes to ``scripts/flat_timing.tcl``, each run on the third-pass sign-off outputs.

The port budgets of a level count from the register nearest the mean clock arrival among the level's own registers, with the lanes and SRAMs left out as macros (specification, section Clock plan).
The flat session used to take the mean over all 17,009 registers of the flat netlist, most of them in the lanes, so it counted the top's ports from a lane register (``u_lane_3/u_rx_fifo.storage[7][16]`` for ``scan_clk`` at FF).
It now reads the register from the constraints that the top's sign-off resolved (``cfg_rdata[7]`` for ``cfg_clk``, ``u_estimate_queue.entry[244]`` for ``core_clk`` at SS, each converter clock from its port).

A lane pin is hierarchical in the flat netlist and has no timing node, so the lane's insertion was counted from the top's cell driving the pin.
``scripts/clock_pin_split.py`` joins the top's and the lane's SPEF networks at the pin and puts the pin's arrival between the driver and the lane's first clock cell by their Elmore delays (fraction 0.750, 0.331, 0.161 and 0.847 for lanes 0 to 3).

The parasitics are now read once, after the constraints.
With the new lookup no arrival is computed between the two reads that the script used to make, and the second read then left the lanes' cell delays about a quarter too long (func SS setup -196.0 ps on 3,580 endpoints, skew 118.2 ps).

========================= ================== ==================
figure, SS unless named   before             after
========================= ================== ==================
func setup                -2.6 ps (2)        -2.6 ps (2)
func hold, FF             +5.1 ps            +2.0 ps
shift hold                -2.7 ps (2)        -2.7 ps (2)
shift hold, FF            -10.4 ps (34)      +3.6 ps
insertion, lane 0         336.7 ps (driver)  277.4 ps (pin)
insertion, lane 3         392.9 ps (driver)  285.6 ps (pin)
top wire ahead of pin     not measured       59.3, 10.1, 4.0, 107.2 ps
skew, block               87.7 ps            87.7 ps
========================= ================== ==================

The functional hold figure at FF moved because the converter ports now count from the port edge, as in the top's sign-off (``adc_data_0[10]``, +2.0 ps).

Two bad cases were added and seen to fail: resolved constraints whose ``core_clk`` budgets count from two registers (``the script refused a clock with two reference registers``), and a top SPEF without the resistor or the connection of a lane's clock pin (``u_lane_0/core_clk is not connected to the driver``).

The remaining misses
--------------------

The third pass's record named the two functional setup misses as receive FIFO to estimator paths.
That was a misreading of the report's path-delay group, which lists those paths first: both misses are on the tap return.

.. code-block:: text

   flat:  u_crossbar.return_select -> place6544 (153.3) -> u_lane_3/input163 (167.3) -> u_fir.holding[189]   -2.6 ps
   flat:  u_crossbar.return_select -> place7561 (67.2)  -> u_lane_0/input363 (344.2) -> u_fir.holding[369]   -0.8 ps
   views: u_lane_3/tap_data[189]  slew 334.4 ps, wire 101.9 ps, library setup time 180.7 ps                 +35.0 ps
   views: u_lane_0/tap_data[369]  slew 702.3 ps, wire 235.7 ps, library setup time 173.9 ps                 +80.1 ps

The top drives the tap return over long wires with no limit on the transition at the lane pin, since the lane's Liberty view sets none.
The lane's input buffer (BUFx2) then takes 167 and 344 ps, while the view's setup arcs are scalar values taken with a sharp input.
At SS 1,737 of the lane's 1,856 input pins see more than 100 ps, 632 more than 300 ps.
With a 100 ps limit added to a copy of the lane's SS view, ``repair_design`` on the routed top found 1,739 slew misses and added 1,845 buffers on 764 nets on the placement estimate (265 left), which is the size of the fix for the next pass.

The two shift hold misses at SS are ``rec_data[48]`` and ``rec_data[35]`` of lane 0 into ``u_estimate_queue.g_capture[0]``.
The view's clock-to-output arc reads 440.4 ps, derated, against 426.2 ps in the flat path, so the top's sign-off reads +10.9 ps where flat reads -2.7 ps; that 14 ps is not yet traced.

Two properties of OpenSTA's ``write_timing_model`` stand behind the gap.
It sets the derates aside while it writes, so the views' setup and hold arcs leave out the 5% OCV of the paths inside the level, and each clock-to-output arc is the latest arrival alone.

Read-back of the hand-off views
-------------------------------

``make check-handoff`` on the third-pass views (current LEF and Liberty) compares every port's slack in a one-instance wrapper with flat timing of the routed netlists, with a limit of 10 ps.
It fails in all six sessions, and stays in as a listed miss.

=============== ======================== ==================== ========================
mode, corner    setup, all ports (ps)    hold (ps)            setup, other ports (ps)
=============== ======================== ==================== ========================
func SS/TT/FF   425 / 337 / 289          33.5 / 22.8 / 17.3   39.5 / 30.8 / 23.1
shift SS/TT/FF  98.2 / 70.6 / 56.1       58.9 / 43.3 / 34.1   no such ports
=============== ======================== ==================== ========================

Figures are the worst difference, views minus flat: the views read nearly every port as better than it is.
The ports bounded by ``set_max_delay -ignore_clock_latency`` (resets and the register port's inputs) give the largest figures, since a Liberty view cannot carry such a bound.
The others follow from the two properties above, and in ``shift`` the top's views inherit the lanes'.
``make check-handoff-bad`` slows the ``dac_clk_0`` to ``dac_data_0[0]`` arc of the SS view by a quarter and fails on that port, as it should.

The top's new LEF blocks M7 on 721 rectangles (3.71% of the outline, 863 of 7,926 tracks), none in the 14 reserved bands, and shows VDD and VSS on M8 (11 shapes each) and M9 (20 each).

Sign-off runs
-------------

Both runs were made at commit 204e0c8 on the third-pass databases, the lane's first, each with ``-j 14 --record``.

.. code-block:: text

   SIGNOFF PASS bbfb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  ir           0 of 2 items passed, 2277 s
           fail drop/VDD: 3.293 % (at most 2), 23.1 mV at u_lane_0 (60.642, 96.712)
           fail drop/VSS: 3.2803 % (at most 2), 23 mV at u_lane_0 (60.642, 96.328)
           note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
   SIGNOFF FAIL bbfb (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other figure of both levels is as in the third pass: top setup +2.1 ps at SS, top hold +5.1 ps (func, FF) and +3.6 ps (shift, FF), lane setup +16.8 ps and hold +5.5 ps, and the testbench passes on the routed netlists from three random starts and from all ones (24 of 24 at each level), its new checks of a lane setting near the turn boundary included.
The block draws 186.9 mW on the workload at TT.

The worst drop sits on the node that carries ``u_lane_0``'s whole current, in the lane's centre, and the four lanes' nodes read 23.1, 18.6, 20.5 and 21.4 mV on VDD; the top's own cells see at most 8.5 mV (1.21%).
Over lane 0 the top's VDD reaches the lane's 42 M6 straps only through the three M7 straps that stand between the reserved bands (36 um apart), so 126 M6-to-M7 and 24 M7-to-M8 via arrays carry the lane's whole current, under 40 M8-to-M9 via arrays to five M9 straps.
The row ``bbfb:ir`` was added to ``signoff/pending`` after the run.

Grid over the lanes
-------------------

The drop sat on the lanes' nodes, and over each lane the top reached the lane's M6 straps only through the one M7 strap pair in the middle of each gap between the reserved bands.
A static analysis of the routed top with the platform's wire resistances and each lane at 39.7 mW, run outside sign-off to choose the fix, read the drop at the lanes as follows:

=============================================================== ==========
grid over the lanes                                             VDD drop
=============================================================== ==========
as routed: one M7 pair a gap                                    3.38%
three M7 pairs a gap, 7 um on each side of the middle one       2.15%
five M7 pairs a gap, 4 and 8 um on each side of the middle one  1.91%
five M7 pairs a gap and an M8 strap between each two            1.50%
=============================================================== ==========

The last one is the new stage ``flow/pnr/grid_eco.py`` (``7_grid``, between the trim and the final stage), which adds the straps over the lanes only, clear of the top's M7 wires by 0.3 um and of the bands, with via arrays of the grid's own kinds at every crossing of one net: 100 M7 and 56 M8 straps, 4,200 M6-M7, 1,682 M7-M8 and 259 M8-M9 via arrays, 2 of 52 places left out for the top's M7 wires.
Signal routing is untouched.

The top's sign-off after the stage passed every check, IR included, and failed only because the pending IR row still stood:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 2968 s
           fail pending/*: nothing fails under the pending row bbfb:ir: remove the row
   SIGNOFF FAIL bbfb (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop is now 1.45% on VDD and 1.49% on VSS (lanes 10.1, 3.5, 4.8 and 9.3 mV on VDD; the top's own cells 8.3 mV).
LVS, DRC, routing, grid and timing passed with the new straps, with the same slack as before.
The row was removed and the top signed off once more at commit 4ac0b0f (``--out build/checks/top-signoff-final``):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4054 s
   PASS  drc          3 of 3 items passed, 4998 s
   SIGNOFF PASS bbfb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Next pass
---------

* A transition limit on every lane input in the lane's views, the same transition in the lane's own constraints, and the top's repair of the nets into the lanes to it.
* Setup and hold arcs of the views that carry the level's own OCV, and a clock-to-output arc that serves hold, or a separate early view.
* A clock buffer beside the ``core_clk`` pin of lanes 0 and 3, which the top now reaches over 59.3 and 107.2 ps of wire; inside each lane the pin is 92 um from the lane's clock mux.
* The flow's repair sessions with one corner each where the port reference register differs, so that the trim's 15 ps of port padding can go.
