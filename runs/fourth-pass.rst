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

The top from the trim again
---------------------------

The top was run again from its swapped database with a guard on the shift sessions' hold repairs (flow of commits a197261 to 504a9bd, the trim's stamp holding everything before it).
A session of its own (``flow/pnr/func_guard.tcl``) reads the functional constraints on the database that a shift session starts from, at SS alone, and lists every signal net with less than 60 ps of setup slack (``flow/settings/bbfb_trim.tcl``); the shift sessions of the trim and of the port ECO hold those nets don't-touch while they repair hold.
The trim's functional session then makes the cells of any path still under 5 ps one threshold flavour faster, for at most three rounds, the shift session's hold cells aside.

.. code-block:: text

   func_guard.tcl on 7_swap and 7_eco.spef: functional setup at SS, worst 16.0 ps
   18203 driven signal nets, 246 under 60.0 ps
   shift, after the hold repair: setup SS 3139.6 ps, hold SS 25.4 ps, TT 12.8 ps, FF 5.0 ps
   shift, after, extracted: setup SS 3122.8 ps, hold SS 16.1 ps, TT -0.4 ps, FF -11.4 ps
   func, before: setup SS -7.2 ps, hold SS 16.1 ps, TT -0.4 ps, FF -11.4 ps
   func, after the hold repair: setup SS -7.2 ps, hold SS 25.5 ps, TT 12.8 ps, FF 5.1 ps
   func, setup round 1, 12 cells made faster: setup SS 35.1 ps, hold SS 25.5 ps, TT 12.8 ps, FF 5.1 ps
   func, after, extracted: setup SS 28.3 ps, hold SS 25.5 ps, TT 12.9 ps, FF 5.1 ps

The guard kept the shift session's delay off ``est_ready``: functional setup after that session is -7.2 ps at SS where the first run had -30.2 ps, and the -7.2 ps is the tap return into ``u_lane_0/tap_data[363]``, on nets that the guard had listed but did not hold.
The shift session held 217 of the 246 listed nets; the other 29 (27 ``tap_data`` nets and two of the estimate queue's ``entry_load``) were not found, because the database writes their names with escaped brackets (``tap_data\[363\]``) and the list reader took each line as a Tcl list, which drops the backslashes.
That fault of ``flow/pnr/guard_hold.tcl`` is mended in commit 77e0aa9, which no run has used yet; the flavour round made up for it here (one round, 12 cells, to +35.1 ps before routing and +28.3 ps extracted).
The trim's shift session took 2,321 s and its functional session 1,612 s.

The flavour rounds of commit a197261 kept the faster master in the variable that names the stage's output, so the functional session wrote its database and SPEF as ``_30a6905ea8550000_p_odb__dbMaster.odb`` and ``.spef`` and make's touch left the first run's ``7_trim.odb`` in place.
The port ECO started on that old database and was stopped; the two files were moved to the stage's names and the trim's stamp was written again for commit 504a9bd, which renames the variable and changes nothing else, so that the trim did not run a third time.

The port ECO's shift session (1,862 s) started from +1.1 ps of shift hold at FF in its session of three corners, with 169 of the 191 nets of its own guard list held (22 ``tap_data`` nets not found, the same fault), and added 16 hold buffers:

.. code-block:: text

   func_guard.tcl on 7_trim and 7_trim.spef: functional setup at SS, worst 28.3 ps
   shift, before: setup SS 3089.5 ps, hold SS 25.5 ps, TT 12.9 ps, FF 1.1 ps
   shift, after the hold repair: setup SS 3089.5 ps, hold SS 25.5 ps, TT 12.9 ps, FF 5.1 ps
   shift, after, extracted: setup SS 3089.4 ps, hold SS 25.5 ps, TT 13.0 ps, FF 5.0 ps

The -11.4 ps at FF left by the trim's shift session was mended by the trim's functional session, whose hold repair brought FF to +5.1 ps in that mode and left the port ECO's shift session +1.1 ps; the first run's functional session had left the same -11.4 ps in place, on a net that its trim kept don't-touch (freed since commit 0ddd3de). Which endpoint the repair mended was not read.
The port ECO's functional session and the slew ECO copy their databases (both set aside, as before), and the grid ECO and the final stage followed.

Sign-off of that top (``signoff run signoff/bbfb.toml -j 14 --record`` at commit 504a9bd) gave SIGNOFF FAIL with 28 checks passed and only ``electrical`` failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1557 s
           fail slew/func/FF: 11 pins over; worst _11880_/A2 0.331 ns (at most 0.32), _11882_/A2 0.331 ns (at most 0.32)
           fail slew/shift/FF: 11 pins over; worst _11880_/A2 0.331 ns (at most 0.32), _11882_/A2 0.331 ns (at most 0.32)
   figures: ... cell_area_um2=2486.6 ... power_mw=186.58 ... setup_slack_ns=0.028145 hold_slack_ns=0.004989 ...

All 11 pins are A2 inputs of AO32 cells in the estimate queue's write data, loads of one BUFx24 (``wire12540``) with 52 loads over some 45 um of wire; at SS, whose limit is wider, they pass.
The trim's slew repair had reported the same 11 after it ran (``slew and load violations after repair: 11``) and had not split the net.
A new stage between the slew ECO and the grid ECO (``flow/pnr/eco_split.tcl``, commit df22e44) gives the far half of the loads of each net with a pin over its limit a copy of the driving buffer, driven from the buffer's own input and placed at their centre, routes only the nets whose pins changed, and fails if a pin is still over its limit after its extraction:

.. code-block:: text

   before: pins over the transition limit 11, setup SS 28.1 ps, hold SS 25.5 ps, TT 13.0 ps, FF 5.0 ps
   split: net12540 (52 loads of BUFx24_ASAP7_75t_R wire12540), 26 to net12540_split_buf
   cells added: 1, nets routed again: 3, router violations: 0
   after, extracted: pins over the transition limit 0, setup SS 28.0 ps, hold SS 25.6 ps, TT 13.2 ps, FF 4.7 ps

Sign-off of the split top (``signoff run signoff/bbfb.toml -j 14 --record`` at commit df22e44, 44 minutes alone) passes, after the lane's run of commit a846118 on the same lane GDS:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   figures: ... cell_area_um2=2487 wire_length_um=4.0817e+05 power_mw=186.58 period_ns=0.88889 setup_slack_ns=0.028015 hold_slack_ns=0.004711 ...
   SIGNOFF PASS bbfb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS is +28.0 ps in ``func``; hold is +4.7 / +13.2 / +25.6 ps at FF / TT / SS in both modes; the static IR drop is 1.48%. The top's GDS hash is ``74a05144``.
The shift simulation runs through all 56 chains of the top on its routed database (484 shift cycles at 5.0 ns, ``SCAN SHIFT PASS``).

Flat timing across the hierarchy (``make check-flat-timing`` on both sign-off databases) meets setup and hold in every mode and corner, with the 600 ps transmit bounds in its constraints: setup +2.3 ps at SS in ``func`` (the third pass: -2.3 ps), hold +4.7 ps at FF.
Its transition check still fails in all six sessions, on 34 pins at SS (worst 554.7 ps against 320 ps), 21 at TT and 17 at FF, where the third pass had 572, 347 and 287.
No lane input pin is among them: the 34 are the top's own cells, 14 of them port buffers of ``scan_out`` (``output307`` to ``output346``; ``output332``, the worst, takes ``u_lane_2``'s ``scan_out`` pin straight into ``scan_out[41]``), 14 repeaters, a logic gate and five capture registers of the estimate queue.
The top's own sign-off, which reads each lane's output by its view, meets the same limit.
The ``core_clk`` skew across top and lanes is 71.4 ps (limit 100) and the insertion from the port 502.3 ps (limit 595).

The level shares fail at the top: its hold-repair cells are 10.75% of its standard-cell area (3,669 cells, 267.5 um2) against 10%, where the third pass had 9.27%; the lane has 5.06% and the block 5.72%.
The tree's repair had left 4.73%; the rest comes from the later hold repairs on the routed top (the ECO's, the trim's and the port ECO's).

``make handoff`` built the views of both levels from the two sign-off databases, and their read-back (``make check-handoff``) fails in all six sessions as in release 1.0, the views reading the ports better than flat timing:

.. code-block:: text

   func SS: 588 port slacks compared, worst difference setup 420.6 ps (core_rst_n), hold 33.8 ps (est_ready), 265 over 10 ps, 0 missing: FAIL
   shift SS: 802 port slacks compared, worst difference setup 90.8 ps (scan_in[37]), hold 53.4 ps (scan_in[6]), 609 over 10 ps, 0 missing: FAIL
   READBACK FAIL: 6 of 6 sessions

The sign-off, the shift simulation, the flat timing, the level shares, the hand-off views and their read-back ran one after the other in 53 minutes at commit df22e44; the bad cases of the project's checks were not run again, as their scripts did not change.

Against the third pass
----------------------

The top's functional setup at SS, on the flow's own figures at each stage:

==================================== =========== =========== ===========
stage                                third pass  fourth pass fourth pass,
                                                             guarded
==================================== =========== =========== ===========
ECO, extracted                       -9.1 ps     -36.4 ps    -36.4 ps
swap                                 +6.4 ps     +16.0 ps    +16.0 ps
after the trim's shift session       +1.4 ps     -30.2 ps    -7.2 ps
after the trim, extracted                        -30.2 ps    +28.3 ps
sign-off                             +1.6 ps                 +28.0 ps
==================================== =========== =========== ===========

The lane's figures did not move (setup +16.8 ps, hold +5.5 ps at sign-off in both passes).

The top's hold chains were recast as delay cells after this pass, which brought its hold-repair share under the limit (``runs/top-hold-recast.rst``).
