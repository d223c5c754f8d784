Fourth pass: register port and transmit crossings
=================================================

The fourth pass rebuilds both levels for two faults and one change of the lane's views.

* The register port took ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` straight from the pins on ``core_clk``, about two core cycles after the first synchronizer flop had taken the raw ``cfg_req``.
  A host that raised the request early and settled the command late, within its 9 ns budget, had its access done with the stale command: a write went to another address or became a read, and a read of ``ID`` returned 0.
  The port now registers all four inputs on ``cfg_clk``; the registered request is synchronized and the core loads the registered command (commit 1874d13).
* Each transmit crossing was bounded to one core period, but at ``TX_CYCLE`` = DAC phase + 4 the write pointer has only 2T - dt - dw before the ``dac_clk`` edge that must take it.
  Both directions between ``core_clk`` and ``dac_clk`` are now bounded to 600 ps, which leaves at least 577.8 ps for uncertainty, skew and setup.
* The lane's timing views now carry the kit's 320 ps transition limit on every data input (commit 90a986a, clock pins found by their attribute in a846118), so that the top's placement repairs its wires to the lane pins; the earlier passes left that to repairs on the routed top, which failed twice.

The build folder was empty at the start, so both levels were built from the sources.

Bench
-----

The regs run of the testbench gained a host that settles the request and the command apart within 9 ns of one ``cfg_clk`` edge (request early and command late, the reverse, and both at random), with writes and reads on the global, staging and lane pages and junk or stale values on the command pins between accesses.
On the old port (the bench built with Verilator and the port of commit ec21146) the run fails with 31 to 40 errors for each of seeds 1 to 6:

.. code-block:: text

   ERROR 31937.000 ns: read 0000 = 95acecaa, expected bbfb0001 (bits ffffffff), request 0.859 ns and command 6.787 ns after the cfg_clk edge
   ERROR 34657.000 ns: read 010f = 310bd96b, expected 2014cfba (bits ffffffff), request 4.420 ns and command 6.714 ns after the cfg_clk edge
   ERROR 40097.000 ns: read 1104 = 00017d52, expected 00000002 (bits ffffffff), request 1.123 ns and command 3.704 ns after the cfg_clk edge
   BENCH FAIL

On the new port every run passes.
The longer accesses had moved the regs run's final resets onto a turn marker (``lane 0 marker at edge 8401 falls inside a stop window``, a fault of the bench's timing), so the run now waits until every lane is 8 to 40 slots into its turn before them.
``signoff run --only lock,design,bench,mutants,coverage`` passes at both levels (top: bench 25 of 25; lane: 18 of 18), with the three control survivors listed in the README; the four-state check and the lane latency check pass (31.0 to 45.4 ns over 162 points).

Lane
----

The lane flow of commit a846118 ran from an empty folder in 65 minutes (eight threads for the tree, route and ECO, four elsewhere): route 28 minutes, ECO 24, everything else under 5 each.
Its stage summaries equal the third pass's (tree +29.6 ps setup and +2.8 ps hold after repair, route -5.0 ps, ECO +16.8 ps setup and -1.7 ps hold at FF extracted, swap +5.5 ps), so the tighter transmit bounds cost nothing.

.. code-block:: text

   SIGNOFF PASS bbfb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4673.8 ... power_mw=39.57 ... setup_slack_ns=0.016754 hold_slack_ns=0.005538 ...

The run (``signoff run signoff/bbfb_lane.toml -j 7 --record``) took 80 minutes beside the top's flow and the function checks.
On its extracted SS parasitics the transmit crossings keep 286.3 ps of slack from ``core_clk`` to ``dac_clk`` (the held storage into ``dac_data[3]``) and 388.8 ps from ``dac_clk`` to ``core_clk`` (the read pointer's first synchronizer flop), against the 600 ps bounds and their 200 ps uncertainty.
The lane's GDS hash is ``df169d07``.

Top
---

The top's flow (twelve threads for the tree, route and ECO stages, commit b15416d) ran from the fourth-pass lane's views:

.. code-block:: text

   placement estimate: worst slack 53.4 ps, total negative slack 0.0 ps
   global route estimate: worst slack 19.8 ps, total negative slack 0.0 ps
   tree only: setup 23.4 ps (tns 0.0), hold -40.8 ps (tns -5554.5)
   after repair: setup 36.3 ps (tns 0.0), hold 3.1 ps (tns 0.0)
   hold buffers: 1387, 101.1 um2 of 2135.8 um2 standard cells (4.73%)
   global route: setup -146.1 ps (tns -3969.5), hold -23.1 ps (tns -1090.7)
   after repair: setup -93.4 ps (tns -1621.7), hold -19.0 ps (tns -539.6)
   after the ECO, extracted: setup SS -36.4 ps (tns -129.5), hold SS 25.4 ps, hold FF 2.4 ps (tns 0.0), hold TT 13.8 ps
   setup round 1, 46 cells made faster: setup SS 16.0 ps, hold SS 25.4 ps, hold FF 3.5 ps, hold TT 12.4 ps

The limit in the lane's views did its work at placement.
On the tree's placement parasitics at SS only the four lanes' ``scan_mode`` pins were over 320 ps among the lane inputs (held by case analysis in the functional mode, and repaired by the ECO's slew session with it free), where the third pass's routed top had 512 over on the same kind of estimate.
The ECO's detailed route went from 16,926 violations to 0 and took 100 minutes; the whole ECO stage took 6,013 s beside the lane's sign-off and the function checks.
After the swap the top meets setup by 16.0 ps at SS on the flow's extraction, against 6.4 ps at the same stage of the third pass.

The trim then stopped at once: ``Error: eco_trim.tcl, 178 trim: no clock mux pin behind a scan delay cell``.
The ECO had balanced the shift clock with no delay cell ahead of the top's clock muxes (``scan clock: 0 delay cells ahead of the clock muxes``, the lanes' registers already 19.8 ps ahead of the top's), and the trim took its mux pins from those cells alone.
It now finds the pins that ``scan_clk`` reaches through buffers and delay cells (commit 3a0a899), which gives ``u_cfg_clock_mux/B1`` and ``u_core_clock_mux/B1`` on the swapped top, the same pins that the ECO names; the stage was started again from the swapped database.

The trim's shift session took 54 minutes and left the shift mode with 16.1 ps of hold at SS, -0.4 ps at TT and -11.4 ps at FF on its extraction:

.. code-block:: text

   shift, before: setup SS 3103.8 ps, hold SS 1.0 ps, TT -34.7 ps, FF -63.5 ps
   shift, round 4, 8 cells: setup SS 3235.2 ps, hold SS -38.0 ps, TT -42.5 ps, FF -42.4 ps
   shift, round 5 taken back: setup SS 3235.2 ps, hold SS -38.0 ps, TT -42.5 ps, FF -42.4 ps
   shift, after the hold repair: setup SS 3139.6 ps, hold SS 25.4 ps, TT 12.8 ps, FF 5.0 ps
   shift, after, extracted: setup SS 3122.8 ps, hold SS 16.1 ps, TT -0.4 ps, FF -11.4 ps
   func, before: setup SS -30.2 ps, hold SS 16.1 ps, TT -0.4 ps, FF -11.4 ps

Its hold repair cost the functional mode 46 ps of setup, from +16.0 to -30.2 ps at SS.
An OpenSTA session on the trim's database and SPEF at SS (functional constraints) gives five endpoints below zero:

.. code-block:: text

   u_estimate_queue.count[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1250.0 1280.5  -30.5 (VIOLATED)
   u_estimate_queue.count[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1244.6 1270.0  -25.4 (VIOLATED)
   u_estimate_queue.read_pointer[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1248.4 1265.7  -17.4 (VIOLATED)
   u_estimate_queue.count[2]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1256.3 1265.3   -9.0 (VIOLATED)
   u_lane_0/tap_data[363] (bbfb_lane)   1199.7 1207.1   -7.4 (VIOLATED)

The first four start at ``est_ready``, which reaches the estimate queue through four hold buffers.
Three of them (``hold15568``, ``hold15569`` and ``hold15570``) are not in the swapped database and are in the trim's: the shift session's hold repair put them on the port, where the shift mode times ``est_ready`` as a scan-clocked input, without seeing the functional setup of the same wire.
Neither the trim's functional session nor the port ECO repairs setup, so the top would reach sign-off with this miss.
The fix is for the next run of the top: the shift session's hold repair must not take ``est_ready``'s functional margin (a setup repair in the functional mode after the trim, or hold cells for the shift mode placed only on the scan branch of that port), and the tap return into lane 0 wants the same setup repair.

The trim's functional session (37 minutes) left setup at -30.2 ps and shift hold at -11.3 ps at FF, and the port ECO's shift session did not move that hold:

.. code-block:: text

   func, after, extracted: setup SS -30.2 ps, hold SS 16.2 ps, TT -0.3 ps, FF -11.3 ps
   shift, before: setup SS 3089.8 ps, hold SS 16.2 ps, TT -0.3 ps, FF -11.3 ps
   shift, after the hold repair: setup SS 3089.8 ps, hold SS 16.2 ps, TT -0.3 ps, FF -11.3 ps

In shift mode at FF, on the trim's database and SPEF, only one endpoint misses: the scan link from ``u_estimate_queue.g_capture[1].value[34]`` into ``u_estimate_queue.entry[60]``'s scan input (-11.3 ps, the flop's output straight to the next one's input).
Its net is one of 887 signal nets that this run's trim marked don't-touch once it had routed them again and never freed, so no later hold repair could buffer it.
This is the same cause that the slew ECO of the third pass met (1,106 such nets there). The trim now frees its nets after routing them (commit 0ddd3de), which no run has used yet.

When this record was written the port ECO's shift session was in its detailed route, and its functional session, the grid ECO and the final stage of the top had not run, nor had the top's sign-off, the flat timing across the hierarchy and the hand-off views.
The shift simulation of the routed lane passes (12 chains, 484 shift cycles at 5.0 ns, ``SCAN SHIFT PASS``), and so do the lane's floorplan check and the flow check of CI (``make ci-flow check-floorplan check-floorplan-bad``).

Against the third pass
----------------------

The top's functional setup at SS, on the flow's own figures at each stage:

==================================== =========== ===========
stage                                third pass  fourth pass
==================================== =========== ===========
ECO, extracted                       -9.1 ps     -36.4 ps
swap                                 +6.4 ps     +16.0 ps
after the trim's shift session       +1.4 ps     -30.2 ps
==================================== =========== ===========

The lane's figures did not move (setup +16.8 ps, hold +5.5 ps at sign-off in both passes).
