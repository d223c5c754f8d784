Runs
====

Each row is one deciding run.
Slack is at the SS corner in functional mode, with 5% derates, the 10% SRAM derate and 25 ps uncertainty, with ideal clocks before the clock tree.
Placement figures come from the global-route estimate of the placement stage.
Hold, DRC count and routed figures are blank until a level is routed, and routed slack is the global-route estimate until extraction.

================ ========== =========== ======== ======== ========= ========= ===== ================= ===========================
run              level      stage       WNS ps   TNS ps   hold ps   overflow  DRC   std-cell area um2 record
================ ========== =========== ======== ======== ========= ========= ===== ================= ===========================
synthesis, TAPS  bbfb_lane  1_synth     +104.3   0                                   4089.8            first synthesis
32, ABC D=650
synthesis, TAPS  bbfb       1_synth     +164.8   0                                   1439.6            first synthesis
32
synthesis, TAPS  bbfb_lane  1_synth                                                  3910.7            first synthesis
24
trial placement  bbfb_lane  5_place     -20.9    -531.1             0                4390.5            trial placement
trial placement  bbfb       5_place     +52.6    0                  0                1923.6            trial placement
first route      bbfb_lane  7_route     -19.7    -127.8   -2.3      0         2     4715.5            first routed lane
second route,    bbfb_lane  7_route     -5.0     -36.2    +0.1      0         0                       lane closure
SLVT tree
ECO, extracted   bbfb_lane  7_eco       +16.8    0        -1.7      0         0     4673.8            lane closure
swap, sign-off   bbfb_lane  8_final     +16.8    0        +5.5      0         0     4673.8            lane closure
top tree         bbfb       6_cts       +36.4    0        +3.5                        2041.0            top clock tree
top route,       bbfb       8_final     +12.5    0        -16.7     0         0     2060.3            top first pass
swap, sign-off
top ECO route,   bbfb       8_final     +10.3    0        +3.0      0         0     2168.4            top second pass
swap, sign-off                                   (func)
top trim,        bbfb       8_final     +9.8     0        +1.3      0         0     2170.0            top second pass
sign-off                                         (func)
third pass, ECO  bbfb       7_eco       -9.1     -10.6    -13.6     0         0                       top third pass
on one route                                     (func)
third pass,      bbfb       8_final     +2.1     0        +3.6      0         0     2234.3            top third pass
trim, sign-off                                   (shift)
release run,     bbfb_lane  8_final     +16.8    0        +5.5      0         0     4673.8            boundary timing
sign-off
release run,     bbfb       8_final     +2.1     0        +3.6      0         0     2234.3            boundary timing
sign-off                                         (shift)
grid ECO,        bbfb       8_final     +2.1     0        +3.6      0         0     2234.3            boundary timing
sign-off                                         (shift)
port ECO, slew   bbfb       7_port      -51.7    -191.0   +3.5      0         0                       top port ECO
repair (set                                      (FF)
aside)
port ECO, shift  bbfb       8_final     +1.6     0        +5.1      0         0     2234.7            top port ECO
hold, sign-off
release run,     bbfb_lane  8_final     +16.8    0        +5.5      0         0     4673.8            release run
fresh clone
release run,     bbfb       8_final     +1.6     0        +5.1      0         0     2234.7            release run
fresh clone
slew ECO (set    bbfb       8_final     -0.04    -0.04    +1.9      0         0                       top slew ECO
aside)
fourth pass,     bbfb_lane  8_final     +16.8    0        +5.5      0         0     4673.8            fourth pass
sign-off
fourth pass,     bbfb       6_cts       +36.3    0        +3.1                        2135.8            fourth pass
tree
fourth pass,     bbfb       7_eco       -36.4    -129.5   +2.4      0         0                       fourth pass
ECO, extracted                                   (FF)
fourth pass,     bbfb       7_swap      +16.0    0        +3.5                                        fourth pass
swap                                             (FF)
fourth pass,     bbfb       7_trim      +28.3    0        +5.1                                        fourth pass
guarded trim                                     (FF)
fourth pass,     bbfb       8_final     +28.0    0        +4.7      0         0     2487.0            fourth pass
split, sign-off
hold recast,     bbfb       8_final     +26.4    0        -2.9      0         0     2345.7            top hold recast
first sign-off                                   (shift FF)
hold recast,     bbfb       8_final     +26.1    0        +2.9      0         0     2345.7            top hold recast
sign-off
================ ========== =========== ======== ======== ========= ========= ===== ================= ===========================

The records are the first synthesis, the trial placement, the first routed lane, the lane closure, the top clock tree, the top's first, second and third passes, the boundary timing and release run, the top port ECO, the release run from a fresh clone, the top slew ECO, the fourth pass and the top hold recast, beside this page.
The release run signed off the third-pass databases again at commit 204e0c8: the lane gives SIGNOFF PASS and the top failed only its IR drop (3.29% against 2.0%). The grid ECO of commit 350223f added M7 and M8 straps over the lanes, and the top then passed every check with a drop of 1.45%.
The second pass's hold figures are functional; shift hold was -83.1 ps at FF after the route and -24.7 ps at SS after the trim, and that run's DRC count is the sign-off deck's, which found nothing to judge beyond the classes that stock blocks break.
The top's tree row is the placement estimate after its repair, at commit 3f61c8e.
The routed top rows are sign-off's figures (its setup and functional hold equal the flow's after the swap).
The release run from a fresh clone (commit 2410615) signed off both levels again under the release bars on the same databases, whose GDS had been streamed anew without dates.
The slew ECO row is the top's sign-off on the session's database (setup at SS, stopped after its timing and electrical checks had failed on 14 slew misses); its hold figure is the session's extracted figure at FF.
The fourth pass's top rows are the flow's own summaries (the tree's after its repair with placement parasitics, the ECO's, swap's and guarded trim's extracted), apart from its sign-off row, which is the top's sign-off after the split ECO at commit df22e44.
The hold recast rows are the top's sign-off runs on the recast databases, the first with the planner's port reference of the flow's sessions (commit 7f01de1), the second with sign-off's (commit 7c15437).
