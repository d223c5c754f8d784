# Chadron-BBFB

Chadron-BBFB is one plane of a longitudinal bunch-by-bunch feedback processor for a 500 MHz storage ring of 480 buckets.
Four identical lanes each take an ADC sample and send a DAC kick every 8 ns.
Every bunch gets a 24-tap FIR whose coefficient set is chosen, turn by turn, by a quadrature tracking loop that estimates the bunch's synchrotron frequency.
The block is built in ASAP7 with a 1.125 GHz core clock: four hardened lanes (`bbfb_lane`) under a top level (`bbfb`) that holds the tap store, the tap crossbar, the register port and the estimate stream, with 28 SRAM macros in all.

![Routed top level](runs/bbfb_routed.png)

The routed lane is in `runs/bbfb_lane_routed.png`.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review table is in `doc/design_review.rst` and the integration notes are in `doc/integration.rst`.

## Status

Both levels of the current sources are built and signed off (the fourth pass, `runs/fourth-pass.rst`):

| level | verdict | run |
|---|---|---|
| `bbfb_lane` | SIGNOFF PASS, 28 checks passed, 6 not applicable | `signoff run signoff/bbfb_lane.toml -j 7 --record` at commit a846118, on the lane built from an empty folder |
| `bbfb` | SIGNOFF PASS, 29 checks passed, 5 not applicable | `signoff run signoff/bbfb.toml -j 14 --record` at commit 7c15437, after the lane's, on the top after its hold recast |

The block is **not signed off**: the flat timing across the hierarchy meets setup and hold in every mode and corner but fails its transition check on 34 of the top's pins at SS, and the read-back of the top's hand-off views fails (see Targets and Open items).
The testbench passes on the routed netlists of both levels from three random starts and from all ones (sign-off's gate simulation, 24 of 24 at each level), and the shift simulation runs through all 12 chains of the lane and all 56 of the top on their routed databases.
The hand-off views of this build and their read-back are described under Open items.

The sources differ from those of release 1.0 in three ways:

* the register port samples `cfg_req`, `cfg_we`, `cfg_addr` and `cfg_wdata` on `cfg_clk`, and the core loads the registered command (commit 1874d13);
* the transmit crossings between `core_clk` and `dac_clk` are bounded to 600 ps each way, which the placement rule's `TX_CYCLE` = DAC phase + 4 needs (same commit);
* the lane's timing views carry the kit's 320 ps transition limit on every data input (commits 90a986a and a846118).

The top's flow holds the nets that functional setup needs out of the shift sessions' hold repairs and makes the trim's failing paths a threshold flavour faster (commits a197261 to 504a9bd), splits the loads of a buffer whose far loads are over the transition limit (stage `7_split`, commit df22e44), and recasts the routed top's hold chains as the kit's delay cells, which brought its hold-repair cells from 10.75% to 5.38% of its cell area (stage `7_hold`, commits 7f01de1 and 7c15437, `runs/top-hold-recast.rst`).
The top was built from the fourth-pass lane's views by the flow of commit b15416d to its swap, from its trim to its split ECO by the flow of commit df22e44, and from its hold recast on by the flow of commit 7c15437; its GDS hash is `9e8b5857`, the lane's `df169d07`.
One fault of commit a197261 was mended by hand: the trim's functional session wrote its database and SPEF under a wrong name, and they were moved to the stage's names for commit 504a9bd, which renames the variable and changes nothing else (`runs/fourth-pass.rst`).

Release 1.0 (the third pass, commit 2410615) was the block with the earlier register port; its records are `runs/release-run.rst` and `runs/index.rst`.

### RTL freeze

The RTL is frozen as of commit 5e96d01, the last change to `rtl/`, which narrowed the tap port to `TAPS` x 16 bits because the lane's first sign-off run found 128 unread inputs.
Coverage (lane: 99.0% of lines and 98.3% of branches) is part of CI from this point on.
Later RTL changes need a reason from a report, a review or a failing test.
The one since is the register port of commit 1874d13, for the testbench's case of a command that settles after the request.

The outline that the 52% starting utilization of the lanes gives is 507.276 x 263.250 um (133,540 um2, 1.93:1), with the long side facing south.
Each lane is 118.692 x 181.980 um.
Both outlines are goals of the sign-off limits.

### Targets

Figures come from the fourth pass's sign-off runs (the lane's at commit a846118, the top's at commit 7c15437, after the hold recast) and from the project checks run on their outputs at commit 7c15437, unless a row names release 1.0.

| target | limit | measured | source |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS | lane sign-off run |
| top sign-off | SIGNOFF PASS | PASS | top sign-off run |
| core clock, lane | 1.125 GHz at SS with 5% OCV | setup +16.8 ps at SS, extracted | lane sign-off run |
| core clock, top | 1.125 GHz at SS with 5% OCV | top +26.1 ps at SS; flat +2.8 ps at SS | top sign-off run, `make check-flat-timing` |
| hold, lane | met in both modes at SS, TT and FF | worst +5.5 ps (FF), TT +16.4 ps, SS +29.0 ps, the same in both modes | lane sign-off run |
| hold, top | met in both modes at SS, TT and FF | func and shift +2.9 ps (FF), +11.1 ps (TT), +17.9 ps (SS) | top sign-off run |
| hold, flat | met in both modes at SS, TT and FF | func and shift +2.9 ps (FF), +11.1 ps (TT), +17.9 ps (SS) | `make check-flat-timing` |
| transitions, flat | the kit's Liberty limits (320 ps) | 34 pins over at SS (worst 554.7 ps), 21 at TT, 17 at FF, all of them the top's own cells: 14 `scan_out` port buffers fed by lane `scan_out` pins, 14 repeaters, a gate and five estimate queue registers; no lane input pin (missed; release 1.0: 572 at SS) | `make check-flat-timing` |
| throughput | 9 core cycles per kick | 9.0 | both sign-off runs, bench workload |
| lane latency | 64 ns | 31.0 to 45.4 ns over 162 phase points, unchanged after each lone converter reset (RTL simulation) | `make check-latency` |
| core_clk insertion, lane pin | 350 ps | 280.4, 265.7, 266.2 and 277.3 ps at SS for lanes 0 to 3, in place, with 75.6, 3.3, 6.0 and 59.1 ps of the top's wire ahead of each pin | `make check-flat-timing` |
| core_clk insertion, block port | 595 ps | 431.6 to 503.0 ps at SS over 17,009 registers | `make check-flat-timing` |
| core_clk skew, lane / across | 80 ps / 100 ps | lane 34.6 ps at SS; across top and lanes 71.4 ps | `make check-flat-timing` |
| converter clocks | skew 80 ps, insertion 350 ps | ADC 6.0 ps / up to 111.1 ps, DAC 2.2 ps / up to 93.3 ps at SS from the block ports | `make check-flat-timing` |
| hold-repair cells | 10% of cell area per level | lane 5.06% (3,241 cells), top 5.38% (1,773 cells, 126.2 um2), block 5.09% | `make check-level-shares` |
| SLVT share | 35% | lane 6.08%, top 10.45%, block 6.50% | `make check-level-shares` |
| placed cells | about 111,000 | lane 36,808, top 15,547, block 162,779 (taps and fill left out) | `make check-level-shares`; see below |
| SRAM macros | 28 | 28 | RTL |
| starting utilization, lanes | 52% | 51.9% | lane floorplan |
| top channels | 12 um | 10.0 um | trial placement |
| outline | about 2:1, long side south | 507.3 x 263.3 um (1.93:1), lane 118.7 x 182.0 um | both sign-off runs (goals) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.22%; top 1.44% VDD, 1.48% VSS, worst at the lanes' nodes | both sign-off runs |
| power | | lane 39.6 mW, block 186.6 mW at TT on the workload; the top alone 27.9 mW in release 1.0 (estimate: typical-only SRAM models) | both sign-off runs, and a power run of release 1.0's top alone |
| DRC | clean | lane and top: 0 router markers, 0 deck violations in the judged rules | both sign-off runs |
| hand-off views | read back within 10 ps of flat timing | views better than flat by up to 105.8 ps (shift, SS) on clocked ports and 420.6 ps on ports bounded by `set_max_delay -ignore_clock_latency` (missed) | `make check-handoff` |

The cell count is over the plan.
The first synthesis counted 142,726 cells at TAPS 32 and 139,798 at TAPS 24, so TAPS is set to 24, the legal value nearest the planned size, and the planned size is corrected to about 32,600 cells a lane and 10,400 at the top at synthesis.
Clock trees, hold repair and the ECO take a lane to 36,808 placed cells.

Figures that include an SRAM path rest on the typical-only SRAM models with a 10% derate, and are estimates.

### Open items

* The guard that keeps the shift sessions' hold repairs off functionally critical nets (`flow/pnr/func_guard.tcl`) loses the nets whose names the database escapes (`tap_data\[363\]`): 29 of 246 listed nets in the trim and 22 of 191 in the port ECO were not held. The trim's flavour round made up for it in this build (functional setup +28.3 ps after the trim). A reader that keeps the names as written changes the trim's inputs and would run the trim and every later stage of the top again (about three hours), so it waits for the next pass of the top.
* The routed top's hold repairs (the ECO's, the trim's and the port ECO's) still build chains of BUFx2, and the hold recast replaces them with delay cells afterwards (`runs/top-hold-recast.rst`); having the repairs use the delay cells, with the shift constraints read with `scan_en` free, waits for the next full pass of the top. The recast left the top's worst hold at +2.9 ps at FF (+4.7 ps before), on a shift link whose one buffer it dropped: the plan counts each chain by its cells' own arc delays and not the load that a dropped cell moves onto the register ahead of it.
* The testbench's wait for `cfg_ack` to fall is written twice, in the common access task and in the host timing case (`duplicates` lists the pair); folding them waits for the next change of the bench, since the bench's checks take about an hour here.
* Most register accesses of the testbench drive all four register port inputs at once, on the falling edge of `cfg_clk`; only the regs run's host timing case settles them apart within the 9 ns budget.
* Flat timing misses (pending row `flat-timing`). Setup and hold are met in every mode and corner (setup +2.8 ps at SS, hold +2.9 ps at FF), with the 600 ps transmit bounds in the flat constraints. The transition check fails in all six sessions: 34 of the top's own pins are over the kit's 320 ps limit at SS (worst 554.7 ps), 21 at TT and 17 at FF: 14 `scan_out` port buffers fed by the lanes' `scan_out` pins (worst `output332`, behind `u_lane_2`), 14 repeaters, a gate and five capture registers of the estimate queue. The top's own sign-off, which reads the lanes by their views, meets the limit on the same pins; why the views' output transitions are sharper than the lanes' output cells on the top's wires is not yet traced. Release 1.0 missed setup by 2.3 ps and had 572 pins over at SS, nearly all of them lane inputs, which the limit in the lane's views has removed; two repairs on the routed top had been set aside then (`runs/top-port-eco.rst`, `runs/top-slew-eco.rst`).
* The read-back of the top's hand-off views (`make check-handoff`) fails in all six sessions. OpenSTA's `write_timing_model` sets the derates aside, so the views' setup and hold arcs leave out the level's own 5% OCV, and each clock-to-output arc is the latest arrival alone (up to 105.8 ps apart in shift at SS, 54.6 ps on hold). Ports bounded by `set_max_delay -ignore_clock_latency` cannot be carried by a Liberty view at all (up to 420.6 ps apart).
* Still to do for the read-back: views whose check arcs carry the level's OCV, with early clock-to-output arcs for hold, and a clock buffer beside each lane's `core_clk` pin before the top's tree is built (the top's wire ahead of the pins is 75.6 and 59.1 ps at SS for lanes 0 and 3). The port ECO's shift session derates the lanes' arcs early by 0.92 to stand in for the views' missing OCV, a factor read from one flat path.
* `make handoff` built every view of both levels from the fourth pass's sign-off databases in the build cache at commit 7c15437; it was not run from a clean checkout. A build from an empty folder takes about seven hours to the top's GDS and was not run in one piece; the lane's part of it was (65 minutes).
* The top's static IR drop (1.44% VDD, 1.48% VSS) holds each of the 20 M9 straps at the supply over its whole length rather than feeding it from bumps, and puts each lane's whole current on one node at its centre.
* The hand-off SDC holds the block's port constraints and clock groups, but not the lanes' own crossing exceptions, so a flat read of the hand-off netlists with it alone shows the lanes' synchronizer paths as failing (-308 ps setup at SS). Port slacks are not affected.
* The arrival at a lane's clock pin is put between the top's buffer and the lane's first clock cell in proportion to their Elmore delays (`scripts/clock_pin_split.py`), an estimate of the split of the wire's delay; the SPEF carries no receiver pin capacitance, which moves the split by at most 0.004.
* The flow's ECO, trim and port sessions read the shift constraints with `scan_en` held, so the timer leaves the registers behind clock gates out of the mean clock arrival, and the shift port budgets count from another register than sign-off's (`reg_addr[2]` against `u_estimate_queue.entry[528]` on the split top, 26 ps later at FF); they repair the shift ports 15 ps past zero to cover it. The hold recast's sessions read the shift constraints with `scan_en` free and take sign-off's register (`runs/top-hold-recast.rst`).
* The ECO scripts repeat one another: `flow/pnr/eco_slew.tcl` the lane view copies of `flow/pnr/eco_port.tcl` and the routing block of `flow/pnr/eco_trim.tcl`, and `flow/pnr/eco_split.tcl` the session set-up of `eco_trim.tcl` and `eco_slew.tcl` and the routing block of `eco_port.tcl`, and `flow/pnr/eco_hold.tcl` the session set-up and transition report of `eco_split.tcl` (`duplicates` lists the pairs). Folding them into one shared file would change the inputs of the trim and port ECO and run them again (about two hours), so it waits for the next pass of the top.
* The SRAM cells are empty in the GDS, because the kit has no layout for them.
* The testbench cannot run TAPS 32, since it does not override parameters; only the built TAPS of 24 is simulated.
* The order-free case of a lane setting written near the turn boundary is checked only within the two turns that the interface allows, because the interface gives no latency for the register port; only mid-turn writes are checked to one exact turn, and only `KICK` is written near the boundary.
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
| `make final-lane`, `make final-top` | a level through its clock tree, routing, ECO, threshold swap, trim, the top's port ECO, slew ECO (set aside), split ECO, hold recast and grid over the lanes, fill, netlist and GDS |
| `make abstract-lane`, `make abstract-top` | LEF abstract and Liberty views (SS, TT, FF, one session each) of a level |
| `make signoff` | both levels from the sources to GDS, `signoff run` at both levels, then every project check below with its bad case |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and both modes' SDC of each level, in `build/handoff/` |
| `make check-handoff`, `make check-top-abstract` | read-back of the top's hand-off views against flat timing (with its `-bad` case), and the top's abstract written and read back on its own |
| `make check-flat-timing`, `make check-level-shares` | flat timing and clock figures across the hierarchy, hold-repair and SLVT shares (with `-bad` cases, and `check-flat-timing-references-bad`, `check-clock-pin-split-bad`) |
| `python3 scripts/release_figures.py` | the figures of both sign-off runs and the project checks in one table, `runs/release-figures.csv` |
| `make ci-flow` | the lane to scan stitching, failing on unconstrained endpoints, unmatched constraints, illegal macros or open supplies |
| `make check-floorplan`, `make check-floorplan-bad` | floorplan and settings check, and its bad case |
| `make check-four-state`, `make check-latency` | four-state reset check and lane latency check (with `-bad` cases) |
| `python3 scripts/scan_shift_sim.py LEVEL` | shift simulation through every chain of a level |
| `signoff run signoff/bbfb_lane.toml` | the sign-off of the lane (and `signoff/bbfb.toml` for the top) |

Stages rerun when the content of their inputs changes. `build/` may be a link to a cache folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
The fakeram7_64x256 and fakeram7_128x64 macros ship with empty models, so the project keeps its own simulation models in `rtl/common/model/`.
