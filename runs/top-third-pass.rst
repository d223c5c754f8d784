Top third pass
==============

This pass rebuilt both levels from an empty build folder with the flow of commit e4b8870.
The lane came out as before: the same summaries at every stage (route -5.0 ps, ECO +16.8 ps setup and -1.7 ps hold at FF, extracted) and SIGNOFF PASS, 28 checks passing.
The top changed in three places, each aimed at a miss of the second pass.

One detailed route
------------------

The top's ECO removes every wire and routes the whole top again after its repair, so the first detailed route (139 minutes) served only the ECO's first extraction.
The top's route stage now stops at the global route, the ECO repairs on the global-route estimate, and its own detailed route is the only one.
Global route, ECO and swap took 95 minutes in all, with no overflow (454,299 um).

.. code-block:: text

   global route: setup -141.4 ps (tns -779.3), hold -9.8 ps (tns -166.7)
   after repair: setup -73.9 ps (tns -2113.3), hold -26.7 ps (tns -1397.4)
   func, global-route estimate: setup SS -73.9 ps (tns -2098.1), hold SS -12.8 ps, hold FF -26.8 ps (tns -1363.4), hold TT -19.4 ps
   after the ECO, extracted: setup SS -9.1 ps (tns -10.6), hold SS 11.4 ps, hold FF -13.6 ps (tns -386.9), hold TT -4.8 ps
   func, after: setup SS 6.4 ps, hold SS 18.1 ps, hold FF -6.1 ps, hold TT 7.4 ps

The detailed route went from 17,024 violations to 5,841, 4,904, then 95, 35, 13 and 0.

Shift delay of SLVT buffers
---------------------------

The second pass put LVT delay cells ahead of the top's clock muxes.
Each pair moved the top's registers 15 ps at FF and 30 ps at SS, while the lanes' trees are SLVT buffers, so the ports into the lanes missed at FF where the paths out of them missed at SS.
The delay is now made of SLVT buffers (BUFx2), in the ECO's shift session and in the trim:

.. code-block:: text

   scan clock: lane pins 256.7 256.4 256.0 255.6 ps, top registers mean 493.0 ps over 2259 (0 on the falling edge), lane tree path 308.1 ps, lane registers 71.4 ps after the top's
   scan clock: lane pins 256.7 256.4 256.0 255.6 ps, top registers mean 555.6 ps over 2259 (0 on the falling edge), lane tree path 308.1 ps, lane registers 8.8 ps after the top's
   scan clock: 8 delay cells ahead of the clock muxes

Hold repair in the trim
-----------------------

The trim stage (``flow/pnr/eco_trim.tcl``) now runs a shift and a functional session on the routed top.
Each repairs slew with the platform's wire RC, dont-use list and routing layers (the second pass had run without them), and hold with delay cells 5 ps past zero.
The shift ports get 15 ps more: their budgets count from a register near the mean arrival of ``scan_clk``, and a session with three corners read the ports into the lanes 9.5 ps better at FF than sign-off did on the second pass.
A first try with 15 ps on every endpoint asked for 1,167 hold cells, most of them on scan links inside the top, and was stopped before its route.

.. code-block:: text

   shift, before: setup SS 3300.8 ps, hold SS -74.3 ps, TT -97.9 ps, FF -117.9 ps
   shift, round 10, 20 cells: setup SS 3184.8 ps, hold SS -22.0 ps, TT -30.0 ps, FF -37.4 ps
   shift, round 11 taken back: setup SS 3184.8 ps, hold SS -22.0 ps, TT -30.0 ps, FF -37.4 ps
   shift, after the hold repair: setup SS 3117.8 ps, hold SS 18.1 ps, TT 12.7 ps, FF 5.1 ps
   cells added: 20, nets routed again: 1114, router violations: 0
   shift, after, extracted: setup SS 3100.0 ps, hold SS 11.6 ps, TT 11.7 ps, FF 1.4 ps
   func, before: setup SS 1.4 ps, hold SS 17.9 ps, TT 11.7 ps, FF 4.2 ps
   func, after the hold repair: setup SS 1.4 ps, hold SS 17.9 ps, TT 12.2 ps, FF 5.0 ps

The shift session's slew repair found 341 pins within the margin and added 108 buffers, and its hold repair added 362 delay cells on 200 endpoints; its route took 42 minutes.
The shift figures above include the 15 ps at the ports.

Sign-off
--------

``make signoff`` ran both levels' sign-off side by side, with ``--record``.
The lane gave SIGNOFF PASS (27 checks passed, 6 not applicable) with the figures of its earlier run.
The top gave SIGNOFF FAIL with 24 checks passing:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row bbfb:electrical: remove the row
   FAIL  slack        39 of 40 items passed
           fail pending/*: nothing fails under the pending row bbfb:slack: remove the row
   FAIL  levels       0 of 1 items passed
           fail bbfb_lane: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed

Routing, drc (0 violations in the judged rules), lvs, crossings and grid passed.
The two pending rows are removed; ``signoff run signoff/bbfb.toml --only electrical,slack`` without them passes both (13 of 13 and 39 of 39).
The levels check looks for the lane's own passing run on the same GDS, which had not ended when the top's run began; ``make signoff`` now runs the lane first.

A full run of the top after the lane's, with those rows removed (``signoff run signoff/bbfb.toml -j 10`` into a folder of its own), gave the verdict:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF OPEN bbfb (not signed off): 28 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the run in ``make signoff``, but for the simulation time and the cell count over all levels (130,983), which only a passing levels check gives.

========== ======== ======== ======== ========
mode       corner   setup ps hold ps  source
========== ======== ======== ======== ========
func       SS       +2.1     +17.8    sign-off
func       TT       +175.1   +12.2    sign-off
func       FF       +265.4   +5.1     sign-off
shift      SS       +3099.9  +10.9    sign-off
shift      TT       +3378.9  +12.2    sign-off
shift      FF       +3531.4  +3.6     sign-off
========== ======== ======== ======== ========

Against the second pass, shift hold went from -24.7 / -1.0 / -9.9 ps at SS / TT / FF to +10.9 / +12.2 / +3.6 ps, the 35 slew misses are gone, and functional setup went from +9.8 to +2.1 ps at SS.
The top's hold-repair share rose from 8.37% to 9.25% of its cell area (2,836 cells), under the 10% limit, and its SLVT share is 10.32%.

Flat timing
-----------

``make check-flat-timing`` on both sign-off runs:

.. code-block:: text

   mode   corner  check  worst_slack_ps  total_negative_slack_ps  violating_endpoints  verdict
   func   SS      setup  -2.6            -3.4                     2                    fail
   func   SS      hold   17.8            0.0                      0                    pass
   func   TT      hold   12.2            0.0                      0                    pass
   func   FF      hold   5.1             0.0                      0                    pass
   shift  SS      hold   -2.7            -4.1                     2                    fail
   shift  TT      hold   10.0            0.0                      0                    pass
   shift  FF      hold   -10.4           -147.9                   34                   fail
   skew                 core_clk  block     17009  434.7  522.4  479.1  87.7   100  pass
   insertion_from_port  core_clk  block     17009  434.7  522.4  479.1  522.4  595  pass
   insertion_from_pin   core_clk  u_lane_3  3698   487.8  522.4  502.3  392.9  350  fail

The functional setup miss of the second pass on the tap return (-42.8 ps) is gone; what is left are two paths inside lanes 0 to 2 (receive FIFO to estimator), which the lane alone meets by 16.8 ps.
The shift misses at SS are two ``rec_data`` paths into the estimate queue, and those at FF are the top's output ports ``cfg_rdata`` and ``scan_out``, which the top's own sign-off meets; that difference is not yet traced.
Every figure with an SRAM path rests on the typical-only SRAM models and is an estimate.
