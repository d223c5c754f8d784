# Chadron-BBFB

Chadron-BBFB is one plane of a longitudinal bunch-by-bunch feedback processor for a 500 MHz storage ring of 480 buckets.
Four identical lanes each take an ADC sample and send a DAC kick every 8 ns.
Every bunch gets a 24-tap FIR whose coefficient set is chosen, turn by turn, by a quadrature tracking loop that estimates the bunch's synchrotron frequency.
The block is built in ASAP7 with a 1.125 GHz core clock: four hardened lanes (`bbfb_lane`) under a top level (`bbfb`) that holds the tap store, the tap crossbar, the register port and the estimate stream, with 28 SRAM macros in all.

![Routed top level](runs/bbfb_routed.png)

The routed lane is in `runs/bbfb_lane_routed.png`.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review table is in `doc/design_review.rst` and the integration notes are in `doc/integration.rst`.

## Status

The design is **not signed off**: the top's sign-off is SIGNOFF OPEN, with only power and IR open because they stop on a locked entry that misstates the design, and flat timing across the hierarchy misses by a few ps.
Both levels were rebuilt from an empty build folder by the flow of commit e4b8870, and `make signoff` ran to the end on them.
The lane gives SIGNOFF PASS (27 checks passed, 6 not applicable), with the same figures as before.
The top passes every other check of `signoff run signoff/bbfb.toml`: routing, DRC and LVS clean, setup and hold met in both modes at SS, TT and FF, and no slew or load miss.
The run in `make signoff` gave SIGNOFF FAIL only because the pending rows for slack and electrical still stood with nothing failing under them, and because it ran beside the lane's run (levels); with those rows removed, a full run of the top after the lane's (`signoff run signoff/bbfb.toml`) gives SIGNOFF OPEN: 28 checks passed, power and IR open.
Power and IR are open because the locked power limits give fakeram7_128x64 a power at the top, where that macro does not stand (it sits only inside the lanes).
Each open item stands in `signoff/pending` with its figure; `runs/top-third-pass.rst` has the runs.
The hand-off views of both levels (`make abstract-top`, `make handoff`) are built from these databases.
CI passed in a fresh clone with an empty HOME (16 of 16) on commit 0041b20; the later commits change only stages that CI does not run (routing, ECO, trim), `make signoff` and the documents, and CI was not run on them.

### RTL freeze

The RTL is frozen as of commit 5e96d01, the last change to `rtl/`, which narrowed the tap port to `TAPS` x 16 bits because the lane's first sign-off run found 128 unread inputs.
Coverage (lane: 99.0% of lines and 98.3% of branches) is part of CI from this point on.
Later RTL changes need a reason from a report, a review or a failing test.

The outline that the 52% starting utilization of the lanes gives is 507.276 x 263.250 um (133,540 um2, 1.93:1), with the long side facing south.
Each lane is 118.692 x 181.980 um.

### Targets

| target | limit | measured | source |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS | lane sign-off run in `make signoff`, flow of commit e4b8870 |
| top sign-off | SIGNOFF PASS | OPEN: 28 checks pass; open: power and ir (locked entry) | full top sign-off run after `make signoff`, flow of commit e4b8870 |
| core clock, lane | 1.125 GHz at SS with 5% OCV | setup +16.8 ps at SS, extracted | lane sign-off run |
| core clock, top | 1.125 GHz at SS with 5% OCV | top setup +2.1 ps at SS in sign-off; flat -2.6 ps at SS (2 endpoints inside the lanes, missed) | top sign-off run, `make check-flat-timing` |
| hold, lane | met in both modes at SS, TT and FF | worst +5.5 ps (FF), TT +16.4 ps, SS +29.0 ps, the same in both modes | lane sign-off run |
| hold, top and flat | met in both modes at SS, TT and FF | top func +5.1 ps (FF), +12.2 ps (TT), +17.8 ps (SS); top shift +3.6 ps (FF), +12.2 ps (TT), +10.9 ps (SS); flat func +5.1 ps (FF), +12.2 ps (TT), +17.8 ps (SS); flat shift -10.4 ps (FF, 34 output ports), +10.0 ps (TT), -2.7 ps (SS, 2 endpoints) | top sign-off run and `make check-flat-timing` |
| throughput | 9 core cycles per kick | 9.0 | lane sign-off run, bench workload |
| lane latency | 64 ns | 31.1 to 45.3 ns over 162 phase points, unchanged after each lone converter reset (RTL simulation) | `make check-latency`, commit df83e59 |
| core_clk insertion, lane pin | 350 ps | 304.1 to 338.7 ps at SS over 3,698 registers | `scripts/flat_timing.sh bbfb_lane` on the lane sign-off run |
| core_clk insertion, block port | 595 ps | 434.7 to 522.4 ps at SS over 17,009 registers | `make check-flat-timing` |
| core_clk skew, lane / across | 80 ps / 100 ps | lane 34.6 ps at SS; across top and lanes 87.7 ps | `make check-flat-timing` |
| converter clocks | skew 80 ps, insertion 350 ps | ADC 6.0 ps / up to 111.1 ps, DAC 2.2 ps / up to 93.3 ps at SS from the block ports | `make check-flat-timing` |
| hold-repair cells | 10% of cell area per level | lane 5.06% (3,241 cells), top 9.25% (2,836 cells), block 5.50% | `make check-level-shares` on both final databases |
| SLVT share | 35% | lane 6.08%, top 10.32%, block 6.49% | `make check-level-shares` |
| placed cells | about 111,000 | lane 36,808, top 15,760, block 162,992 (taps and fill left out) | `make check-level-shares`; see below |
| SRAM macros | 28 | 28 | RTL |
| starting utilization, lanes | 52% | 51.9% | lane floorplan |
| top channels | 12 um | 10.0 um | trial placement |
| outline | about 2:1, long side south | 507.3 x 263.3 um (1.93:1) | top floorplan |
| static IR drop | 1.0% lane, 2.0% top | lane 0.22%; top not measured | lane sign-off run |
| power | | lane 39.7 mW at TT on the workload, of which 29.0 mW in the SRAMs (estimate: typical-only SRAM models) | lane sign-off run |
| DRC | clean | lane and top: 0 router markers, 0 deck violations in the judged rules | lane and top sign-off runs in `make signoff` |

The cell count is over the plan.
The first synthesis counted 142,726 cells at TAPS 32 and 139,798 at TAPS 24, so TAPS is set to 24, the legal value nearest the planned size, and the planned size is corrected to about 32,600 cells a lane and 10,400 at the top at synthesis.
Clock trees, hold repair and the ECO take a lane to 36,808 placed cells.

Figures that include an SRAM path rest on the typical-only SRAM models with a 10% derate, and are estimates.

### Open items

* Flat timing across the hierarchy misses by a few ps where the top's and the lane's own sign-off runs meet their limits: setup -2.6 ps at SS on two paths inside lanes 0 to 2 (receive FIFO to estimator, +16.8 ps in the lane alone), shift hold -2.7 ps at SS on two `rec_data` paths into the estimate queue, and shift hold -10.4 ps at FF on 34 of the top's output ports (`cfg_rdata`, `scan_out`), whose cause is not yet traced. The flat script counts a lane's insertion from the top's cell driving the lane pin, so lane 3 reads 392.9 ps against 350 ps (338.7 ps from its own pin).
* The power and IR checks of the top stop on a locked entry that gives a power to fakeram7_128x64, which stands only inside the lanes.
* The top's sign-off in `make signoff` ran beside the lane's, so its levels check found no finished lane run; `make signoff` now runs the lane first, and has not been run again since that change. The full top run that followed the lane's passed levels.
* `make signoff` ran to the end on this build (14 of its steps passed; top sign-off and flat timing failed as above), but an edit of its script during the run made it skip three steps: the flat timing bad case and both level-share steps. Those were run by hand afterwards (`make check-flat-timing-bad`, `make check-level-shares`, `make check-level-shares-bad`), and each behaved as it should. The build had started from an empty folder with the flow of commit e4b8870, not from a fresh clone.
* The flow's ECO and trim sessions load three corners at once, and the shift port budgets then count from another register than in sign-off's sessions of one corner (sign-off took `u_estimate_queue.g_capture[0].value[0]` at SS and a tap-store register at TT); the trim repairs the shift ports 15 ps past zero to cover it. On the second pass, a session with SS alone read SS shift hold +13.8 ps where sign-off read -24.7 ps; that difference was not traced.
* The SRAM cells are empty in the GDS, because the kit has no layout for them.
* The testbench cannot run TAPS 32, since it does not override parameters; only the built TAPS of 24 is simulated.
* The order-free case of a lane setting written in the last two slot times of a turn is not exercised by the testbench.
* Mutants that no port can show stay as survivors: the turn counter's bit 11 (2048 turns), the scan-mode reset bypass, the transmit FIFO's full flag (the locked 9:1 clocks keep it at about 3 entries), history bits above TAPS 24 and resets that a start always overrides.
  The lane sequencer's `record_slot` loaded on every cycle but step 8 (mutant of rtl/lane/lane_sequencer.sv line 236) is one of them: the record is read only at step 1 with `record_valid` set, one cycle after the pop that follows step 8, and the sampled slot does not change between those two edges; a change of POP_CYCLE stops the lane and clears `record_valid` first.
  A k-induction proof on a miter of the lane's register block, sequencer and estimate stage with both versions of that register found `rec_data` and `rec_valid` equal in every cycle; the miter is not part of the repository.
* In the lane one write register drives both history macros of a column (review R6); the lane's hold repair covered it (worst hold +5.5 ps at an SRAM write-data pin).
* A full reroute in the ECO moves hold by up to about 12 ps, so the last misses are mended by the threshold swap and trim stages rather than by the ECO's own repair.

## Build and test

The test command is `scripts/ci.sh`, which `.ci/run` calls after installing its packages.
It runs the sign-off command on the sources at both levels (design rules, testbench, coverage and mutants), takes the lane through global placement and scan stitching, runs early sign-off on both levels and then the project's own checks.

| command | what it does |
|---|---|
| `make lane` | lane: synthesis, floorplan, power grid, global placement, scan stitching, detailed placement, views, picture and floorplan check |
| `make top` | the same for the top, on the lane's views |
| `make final-lane`, `make final-top` | a level through its clock tree, routing, ECO, threshold swap, trim, fill, netlist and GDS |
| `make abstract-lane`, `make abstract-top` | LEF abstract and Liberty views (SS, TT, FF, one session each) of a level |
| `make signoff` | both levels from the sources to GDS, `signoff run` at both levels, then every project check below with its bad case |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and both modes' SDC of each level, in `build/handoff/` |
| `make check-flat-timing`, `make check-level-shares` | flat timing and clock figures across the hierarchy, hold-repair and SLVT shares (with `-bad` cases) |
| `make ci-flow` | the lane to scan stitching, failing on unconstrained endpoints, unmatched constraints, illegal macros or open supplies |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and settings check, and its bad case |
| `make check-four-state`, `make check-latency` | four-state reset check and lane latency check (with `-bad` cases) |
| `python3 scripts/scan_shift_sim.py LEVEL` | shift simulation through every chain of a level |
| `signoff run signoff/bbfb_lane.toml` | the sign-off of the lane (and `signoff/bbfb.toml` for the top) |

Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
The fakeram7_64x256 and fakeram7_128x64 macros ship with empty models, so the project keeps its own simulation models in `rtl/common/model/`.
