Top port ECO and the flat transition check
==========================================

This record covers one pass on the routed third-pass top (flow of commit e4b8870 with the grid ECO of commit 350223f), aimed at the four flat timing misses of release 1.0.
The lane is unchanged.
A new stage, ``flow/pnr/eco_port.tcl`` (``7_port``, between the trim and the grid ECO, top only), works on the top's side of the lane boundary in two sessions, shift first.

Flat transition check
---------------------

``scripts/flat_timing.tcl`` now checks every pin's transition against its Liberty limit in the flat netlist of both levels.
A lane's timing view carries no limit on its inputs, so only the flat netlist shows a lane's input cell driven over its limit by the top's wire.
Run on the released third-pass sign-off outputs (func at SS, ``build/checks/top-signoff-final`` and the lane's run), the check fails:

.. code-block:: text

   max transition: worst slack -407.6 ps, 572 pins over their limit
   FAIL max transition in func at SS: 572 pins over their limit
   u_lane_0/input363/A                   320.0  727.6 -407.6 (VIOLATED)
   u_lane_3/u_core_clock_mux/A1          320.0  381.3  -61.3 (VIOLATED)
   u_lane_0/u_core_clock_mux/A2          320.0  324.0   -4.0 (VIOLATED)
   u_lane_0/u_core_clock_mux.select/A    320.0  622.7 -302.7 (VIOLATED)

Of the 572 pins, 485 are the lanes' input buffers (213 in lane 0, 236 in lane 3), 39 the lanes' hold cells at their inputs, 4 pins of the lanes' clock muxes, and 42 are top pins: 30 of them on nets that a lane output drives (read from the top's database), and 12 the D pins of estimate-queue capture registers, which the lanes' ``rec_data`` outputs feed (not traced one by one).
Lane 3's ``core_clk`` pin is over the limit (381.3 ps at the clock mux): the top's tree reaches lanes 0 and 3 through long wires from its branch buffers (136.1 ps of Elmore delay ahead of lane 3's pin, 73.5 ps ahead of lane 0's), while lanes 1 and 2 sit behind delay buffers.
Lane 0's ``scan_mode`` pin sees 622.7 ps, and the inverter behind it passes 324.0 ps to the clock mux's select; ``scan_mode`` is held in both modes, so it moves no clock edge, but the transition is over the limit all the same.
The top's repair saw no limit at either pin, since the views carry none, and it does not repair clock nets. The clock pin needs the top's tree rebuilt with a buffer beside each lane's pin: a buffer added to the routed tree would make lane 3's clock mux faster by an estimated 100 ps or more (187.2 ps at SS behind the 381 ps edge, against about 60 ps at the top's own mux with a sharp one) and move lane 3's registers that much against the other lanes.

Functional session: slew repair (left out)
------------------------------------------

The session read run-time copies of the lane views with the kit's default limit (``default_max_transition``, 320 ps at SS) on every lane input, and repaired slew with the flow's 25% margin on the extracted parasitics of the trim.

.. code-block:: text

   before: lane input pins at SS over 320 ps: 512, over 240 ps: 1144, worst 719.6 ps
   [INFO RSZ-0034] Found 671 slew violations.
   [INFO RSZ-0038] Inserted 984 buffers in 671 nets.
   nets routed again: 1643, router violations: 0
   func, after, extracted: setup SS -51.7 ps, hold SS 16.3 ps, TT 11.3 ps, FF 3.5 ps
   after, extracted: lane input pins at SS over 320 ps: 91, over 240 ps: 271, worst 634.2 ps

The repair placed its buffers along each net's Steiner tree, much of which runs over the lanes, and legalization moved them into the band above the lanes.
After routing, 91 lane inputs were still over 320 ps, and functional setup at SS fell from +1.2 to -51.7 ps on 14 endpoints of the tap return into lane 0:

.. code-block:: text

   place7449/Y (BUFx6f)    60.6 ps   52.2 fF
   wire12927/Y (BUFx3)    282.2 ps   35.3 fF, 131.5 ps slew   (a repair buffer)
   u_lane_0/tap_data[343]  79.5 ps of wire, 262.2 ps slew; library setup time 161.2 ps   -51.7 ps

The session took 3,625 s (detailed route of 1,643 nets from 16,964 violations to none).
Its result was set aside (``eco_port_slew 0`` in ``flow/settings/bbfb_port.tcl``), and the top keeps the shift session's database.
The limit belongs in the lane's views before the top is placed, so that placement and the tree leave room for the repeaters; that needs a new pass of both levels.

Shift session: hold out of the lanes
------------------------------------

A view's clock-to-output arc is the lane's latest arrival, written without derates, and the top derates it early by the level's 5%.
From lane 0's ``scan_clk`` pin to ``u_estimate_queue.g_capture[0].value[48]`` that gives 440.7 ps at SS in the top's session against 426.4 ps in flat timing, 3% less.
The session derates the lane instances' arcs early by 0.92 instead of 0.95 and repairs hold with the trim's 5 ps margin in SS, TT and FF:

.. code-block:: text

   shift, before: setup SS 3108.1 ps, hold SS -3.0 ps, TT 7.0 ps, FF 3.6 ps
   shift, after the hold repair: setup SS 3108.1 ps, hold SS 6.7 ps, TT 12.2 ps, FF 5.1 ps
   cells new or resized: 5
   nets routed again: 10, router violations: 0
   shift, after, extracted: setup SS 3107.8 ps, hold SS 5.6 ps, TT 12.0 ps, FF 5.1 ps

The session took 2,817 s, most of it in the detailed route.

Routed netlists, sign-off and flat timing
-----------------------------------------

The top was finished from the shift session's database (grid ECO, fill, GDS) by ``make final-top`` at commit 60ad93d.
That make also wrote the lane's final stage again, whose database, DEF and netlist came out byte for byte as before, and streamed the lane's GDS anew, so the lane was signed off again on that GDS.

The shift simulation now runs on the routed databases of both levels, hold cells and lockups included (``scripts/signoff.sh``); it used to run on the scanned databases before placement.

.. code-block:: text

   scan_shift_sim.py bbfb_lane --odb build/bbfb_lane/8_final.odb   12 chains, 484 shift cycles at 5.0 ns, 0 failed   SCAN SHIFT PASS
   scan_shift_sim.py bbfb --odb build/bbfb/8_final.odb ...         56 chains, 484 shift cycles at 5.0 ns, 0 failed   SCAN SHIFT PASS

Lane, ``signoff run signoff/bbfb_lane.toml -j 7 --record``: ``SIGNOFF PASS bbfb_lane: 28 passed``, with the same figures as before (setup +16.8 ps at SS, hold +5.5 ps at FF).

The first top run (``-j 8``) was started 30 s after the lane's, beside it.
It passed 28 checks and failed ``levels``: ``fail bbfb_lane: no run of its own has judged this GDS``, since the lane's run had not yet written its verdict; its IR figure (1.19%) also had no lane power, as in a run of the IR check alone.
Its timing figures stand, since levels and power do not change them: setup +1.6 ps at SS (``est_ready`` to ``u_estimate_queue.count[4]``, +2.1 ps before), hold +17.9 ps (SS), +12.0 ps (TT), +5.1 ps (FF) in both modes.
The top was then signed off again alone (see the last section).

Flat timing (``make check-flat-timing``) on these runs' outputs:

========================== ================== ==================
figure                     release 1.0        this pass
========================== ================== ==================
func setup, SS             -2.6 ps (2)        -2.3 ps (2)
func hold, FF              +2.0 ps            +2.0 ps
shift hold, SS             -2.7 ps (2)        +6.1 ps
shift hold, FF             +3.6 ps            +5.1 ps
TT hold, func / shift      +12.2 / +10.0 ps   +12.0 / +12.0 ps
max transition, SS         not checked        572 pins over, -407.8 ps
max transition, TT / FF    not checked        347 / 287 pins over
skew, block                87.7 ps            87.7 ps
========================== ================== ==================

The shift hold misses are gone.
The functional setup misses are the same two tap return paths (``u_lane_3/input163`` 167.3 ps and ``u_lane_0/input363`` 344.2 ps behind the top's long wires), and the transition check fails in every session on the same pins as on release 1.0.
Hold repair at the top is 9.27% of its cell area (2,841 cells), against 9.25% before; SLVT 10.31%.

The hand-off views were written again from the new top and read back (``make check-handoff``): all six sessions fail as before, by up to 425.0 ps (func SS, ``core_rst_n``, a port bounded by ``set_max_delay -ignore_clock_latency``) and 98.2 ps (shift SS, ``scan_in[37]``).
The bad case still fails as it should.

Top sign-off, alone
-------------------

``signoff run signoff/bbfb.toml -j 14 --record`` at commit 60ad93d, after the lane's run had ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2642 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS bbfb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=186.85 ... setup_slack_ns=0.001616 hold_slack_ns=0.005144

Static IR drop 1.45% on VDD (10.1 mV) and 1.48% on VSS (10.4 mV), each lane drawing its own run's power.
The flat timing, level shares and read-back above were run on the outputs of the first top run (its netlist, parasitics and resolved constraints), on the same databases as this run; they were not run again on this run's outputs.

Hand-off from a fresh clone
---------------------------

``make handoff`` was started in a fresh clone of commit 5b148e9 with ``build/`` linked to the same cache, and stopped by hand after four steps:

.. code-block:: text

   bbfb_lane 8_final: 10 s
   bbfb 8_final: 21 s
   bbfb abstract_lef: 42 s
   bbfb abstract_ss: 33 s

Every stamp of both levels but the top's abstract matched the clone's files, yet the final stage of both levels ran again.
Its databases came out byte for byte the same (lane ``ed464eb4``, top ``6ba62526``, as in both sign-off runs' inputs), but their DEFs are now newer than the GDS, so the next step would have streamed each GDS anew and changed its hash from the one that sign-off read.
The run was stopped before that; both GDS files still hash as sign-off read them (lane ``e31cf180``, top ``40e803b1``).
Why the final stage reruns is not traced.
