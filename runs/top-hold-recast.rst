Top hold chains recast as delay cells
=====================================

The fourth-pass top failed the level shares: its hold-repair cells were 10.75% of its standard-cell area against the 10% limit.
Counted on each stage's database, the tree's repair had left 4.73%, and most of the rest came from the shift sessions of the repairs on the routed top:

================================ ========== ========== ======
database                         hold cells area um2   share
================================ ========== ========== ======
``6_cts`` (tree and its repair)  1,387      101.1      4.73%
``7_route``                      1,735      126.5      5.76%
``7_eco`` (shift session: 1,305) 3,381      246.5      10.08%
``7_trim``                       3,653      266.3      10.71%
``7_split``                      3,669      267.5      10.75%
================================ ========== ========== ======

Every one of them was a ``BUFx2_ASAP7_75t_R``: the flow frees the kit's LVT HB delay cells for hold repair, but the repair chose the buffer each time.
A walk of the split database's netlist (written for this record and not kept) put 1,565 of them on 932 chains inside the estimate queue, most of them scan links between entries behind different clock gates, 1,156 on paths of the register port and its ports, 328 in the tap store and 319 on the ADC inputs to the lanes.
In shift mode both the ``cfg_clk`` and the ``core_clk`` registers run on ``scan_clk``, with the ``cfg_clk`` registers 130 to 200 ps ahead of the core's, so the register port's paths from its ``cfg_clk`` registers into the core needed up to 14 buffers each.

Fix
---

A scripted stage on the routed top, ``7_hold`` (``flow/pnr/eco_hold.tcl``, between the split ECO and the grid ECO), keeps every hold path's delay and replaces the buffer chains with the kit's delay cells (RVT, like the buffers). In place, HB3xp67 and HB4xp67 give 2.1 and 2.7 times a BUFx2's early delay for 1.2 and 1.4 times its area, and HB1xp67 a little more delay for 0.8 of it:

* ``flow/pnr/hold_slack.tcl`` times every hold cell in each mode at SS, TT and FF, one corner a session as sign-off does, with the shift enable free so that the gated registers are timed, and measures each HB cell in place of a sample of 41 hold cells;
* ``flow/pnr/hold_plan.py`` gives each chain the cheapest set of cells, no more than it had, whose delay keeps its hold slack at 5 ps at every corner in both modes (15 ps on paths that start or end in a lane) and whose extra delay stays 10 ps inside its setup slack;
* the stage applies the plan on the routed database, moves only the recast cells, routes only the changed nets again and times both modes once more (``7_hold_check``), stopping on any miss.

First run
---------

The first plan took each chain alone and made 1,651 cells of the 3,669 (116.2 um2).
After routing, the functional mode missed hold at FF:

.. code-block:: text

   7_hold func SS: setup 0.44 ps, hold 14.54 ps
   7_hold func TT: setup 210.55 ps, hold 2.28 ps
   7_hold func FF: setup 287.29 ps, hold -9.09 ps
   7_hold shift FF: setup 3522.01 ps, hold 3.06 ps
   hold_plan: 7_hold misses timing in func FF

The eight chains below zero all lay between a ``cfg_wdata`` pin and its input buffer, on paths that pass a second chain after the buffer into the sampled register; each chain had taken the whole of the path's slack.
The functional setup at SS fell from +28.0 to +0.4 ps in the same way.
``make`` then deleted the stage's database, as it deletes any target whose recipe fails, so the check became a target of its own (``reports/7_hold_check.txt``), which keeps the database of a failed recast for diagnosis.

Second run
----------

The planner now walks back from each chain through logic to the launching registers, and chains that share a path share its slack: each of a group of n takes 1/n of it.
458 of the 1,881 chains share a path.
The recast made 1,800 cells (126.1 um2, 5.38% of the top's standard-cell area), and the stage's own check passed:

.. code-block:: text

   cells recast: 1776, dropped: 1869, nets routed again: 3671, router violations: 0
   7_hold func SS: setup 26.36 ps, hold 17.84 ps
   7_hold func FF: setup 287.55 ps, hold 3.07 ps
   7_hold shift FF: setup 3516.83 ps, hold 3.07 ps

Sign-off of that top (``signoff run signoff/bbfb.toml -j 14 --record`` at commit 7f01de1) passed every check but slack:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 1867 s
           fail hold/shift/FF: -0.002904 ns (at least 0), est_ready to est_valid$_SDFFE_PN0P_/D; 1 of 7528 endpoints miss, by 0.002904 ns in all
   SIGNOFF FAIL bbfb (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The stage's session had read the same path at +26.9 ps.
The shift constraints hold ``scan_en`` at 1 before they take the mean clock arrival for the port budgets, and with it held OpenSTA passes no clock through the clock gates, so the flow's sessions left the gated registers out of the mean and took ``reg_addr[2]`` as the reference; sign-off times those registers and took ``u_estimate_queue.entry[528]`` on the split top, 26 ps earlier at FF.
The same difference is why the routed top's earlier shift sessions repaired the shift ports 15 ps past zero.
The run's record of figures went to ``runs/signoff.csv`` and was replaced by the next run's.

Third run
---------

The slack sessions now read the shift constraints with ``scan_en`` free, so the gated registers count in the mean, and they took sign-off's reference register on the split top.
Chains on paths that start or end at a port of the top or in a lane, found by a walk of the netlist through logic, keep 15 ps; 368 chains do.
A first try asked the timer at each chain for the paths from every input and to every output, and was stopped after seven minutes, about a tenth of the way through; the walk of the netlist takes seconds.

.. code-block:: text

   plan: chain cells 3669 -> 1773, area 267.47 -> 126.19 um2, margin 5.0 ps (15.0 ps on 368 chains from or to a port or a lane), setup margin 10.0 ps
   plan: cells BUFx2_ASAP7_75t_R:74 HB1xp67_ASAP7_75t_R:970 HB2xp67_ASAP7_75t_R:242 HB3xp67_ASAP7_75t_R:214 HB4xp67_ASAP7_75t_R:273
   cells recast: 1699, dropped: 1896, nets routed again: 3544, router violations: 0
   7_hold func SS: setup 26.06 ps, hold 17.86 ps
   7_hold func TT: setup 197.81 ps, hold 11.06 ps
   7_hold func FF: setup 271.66 ps, hold 2.88 ps
   7_hold shift SS: setup 3139.64 ps, hold 17.86 ps
   7_hold shift TT: setup 3399.56 ps, hold 11.06 ps
   7_hold shift FF: setup 3542.08 ps, hold 2.88 ps

The stage took 2,331 s, most of it in the detailed router (2,486 violations after its first pass, none at the end).
No pin is over its transition limit after the recast on the flow's extraction at any corner, and the shift simulation passes through all 56 chains of the routed top.

Sign-off at commit 7c15437 (``signoff run signoff/bbfb.toml -j 14 --record``, 61 minutes):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 1953 s
   SIGNOFF PASS bbfb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2345.7 wire_length_um=4.0737e+05 power_mw=186.56 period_ns=0.88889 setup_slack_ns=0.026062 hold_slack_ns=0.002881 ...

Sign-off's worst slacks equal the stage's check to 0.01 ps.
The top's GDS hash is ``9e8b5857``.

Before and after
----------------

======================================= ================== ==================
figure (top)                            split ECO          hold recast
======================================= ================== ==================
hold-repair cells                       3,669 (BUFx2)      1,773 (1,699 HB)
hold-repair area                        267.5 um2, 10.75%  126.2 um2, 5.38%
placed cells                            17,443             15,547
standard-cell area                      2,487.0 um2        2,345.7 um2
setup, SS, func (sign-off)              +28.0 ps           +26.1 ps
hold, FF, both modes (sign-off)         +4.7 ps            +2.9 ps
hold, TT / SS (sign-off)                +13.2 / +25.6 ps   +11.1 / +17.9 ps
power, block, TT                        186.58 mW          186.56 mW
static IR drop, VDD / VSS               1.44% / 1.48%      1.44% / 1.48%
======================================= ================== ==================

The worst hold path after the recast is a shift link at FF from ``u_register_port.g_capture[0].value[26]`` into the estimate queue's capture register, whose one buffer (``hold12818``, 28.2 ps of slack before) was dropped.
The plan counts each chain by its cells' own arc delays, and a dropped cell's load moves onto the register ahead of it, so the link came out at +2.9 ps where the plan gave +5.3 ps.

Project checks
--------------

The project's checks ran on the two sign-off databases at commit 7c15437:

* ``make check-level-shares`` passes: the top's hold-repair cells are 5.38% of its standard-cell area (1,773 cells, 126.2 um2), the lane's 5.06% and the block's 5.09%; SLVT cells are 10.45% of the top's cells.
* ``make check-flat-timing`` meets setup and hold in every mode and corner (setup +2.8 ps at SS in ``func``, hold +2.9 ps at FF in both modes) and fails its transition check on the same 34 pins at SS (worst ``output332/A``, 554.7 ps), 21 at TT and 17 at FF as before the recast; no hold cell is among them.
* ``make handoff`` wrote the views of both levels, and ``make check-handoff`` fails in all six sessions as before: in shift at SS the views read the scan inputs up to 105.8 ps better than flat timing (``scan_in[34]``, 90.8 ps before the recast) and hold up to 54.6 ps (``scan_in[0]``).
* The shift simulation passes through all 56 chains of the routed top, and ``make check-latency`` and ``make release-figures`` pass.
* The bad cases ran, and each check failed on its bad input as it must: ``check-level-shares-bad``, ``check-flat-timing-bad``, ``check-flat-timing-references-bad``, ``check-clock-pin-split-bad``, ``check-handoff-bad`` and ``check-release-figures-bad``. The floorplan, four-state and scan bad cases were not run again, as neither their scripts nor their inputs changed.

Not run: the lane's sign-off (its sources, flow and GDS did not change), and a build of the top from an empty folder.
