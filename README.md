# Chadron-BBFB

Chadron-BBFB is one plane of a longitudinal bunch-by-bunch feedback processor for a 500 MHz storage ring of 480 buckets.
Four identical lanes each take an ADC sample and send a DAC kick every 8 ns.
Every bunch gets a 24-tap FIR whose coefficient set is chosen, turn by turn, by a quadrature tracking loop that estimates the bunch's synchrotron frequency.
The block is built in ASAP7 with a 1.125 GHz core clock: four hardened lanes (`bbfb_lane`) under a top level (`bbfb`) that holds the tap store, the tap crossbar, the register port and the estimate stream, with 28 SRAM macros in all.

![Routed top level](runs/bbfb_routed.png)

The routed lane is in `runs/bbfb_lane_routed.png`.

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review table is in `doc/design_review.rst` and the integration notes are in `doc/integration.rst`.

## Status

The sources at this commit differ from those of release 1.0 in three ways, so both levels are being built again (the fourth pass, `runs/fourth-pass.rst`):

* the register port samples `cfg_req`, `cfg_we`, `cfg_addr` and `cfg_wdata` on `cfg_clk`, and the core loads the registered command (commit 1874d13); the port of release 1.0 could do an access with a stale command when the host settled the command after the request within its 9 ns budget, which a new case of the testbench shows;
* the transmit crossings between `core_clk` and `dac_clk` are bounded to 600 ps each way in place of one core period, which the placement rule's `TX_CYCLE` = DAC phase + 4 needs (same commit);
* the lane's timing views carry the kit's 320 ps transition limit on every data input, so that the top repairs its wires to the lane pins from placement on (commits 90a986a and a846118).

The lane has been rebuilt from an empty build folder and signed off at commit a846118: SIGNOFF PASS with 28 checks passed (`signoff run signoff/bbfb_lane.toml -j 7 --record`), with the same setup, hold and area as release 1.0.
The top's fourth pass had not reached its GDS when these figures were written, so **the top of the current sources has not been signed off**, and neither have the flat timing and hand-off checks been run on it; how far it got is in `runs/fourth-pass.rst`.
The top's figures below are release 1.0's, on the sources of commit 2410615, and they do not describe the current register port.

Release 1.0 of the block is made from the third-pass databases, built by the flow of commit e4b8870, with two scripted stages on the routed top: the port ECO's shift session (hold out of the lanes, commit 60ad93d) and the grid ECO over the lanes (commit 350223f); see `runs/top-port-eco.rst` and `runs/boundary-timing.rst`.
Both levels were signed off on these databases at commit 60ad93d, and again by the release run: `make signoff` in a fresh clone of commit 2410615 with `build/` linked to the build cache, each level with the release bars (`--release`), which streamed both GDS anew without dates (`runs/release-run.rst`).
Release 1.0 is **not signed off** either. Both levels give SIGNOFF PASS, but the flat timing across the hierarchy misses setup on two tap return endpoints by up to 2.3 ps and fails its transition check on 572 pins at SS, and the read-back of the hand-off views misses its 10 ps limit against flat timing.
Each stands in `signoff/pending` or below with its figure and cause.

| level | verdict | run |
|---|---|---|
| `bbfb_lane`, current sources | SIGNOFF PASS, 28 checks passed, 6 not applicable | `signoff run signoff/bbfb_lane.toml -j 7 --record` at commit a846118, on the lane built from an empty folder |
| `bbfb`, current sources | not run | the fourth pass had not reached the top's GDS |
| `bbfb_lane`, release 1.0 | SIGNOFF PASS, 28 checks passed, 6 not applicable | `signoff run signoff/bbfb_lane.toml -j 14 --release` in `make signoff` at commit 2410615 (fresh clone); figures recorded by `-j 7 --record` at commit 60ad93d |
| `bbfb`, release 1.0 | SIGNOFF PASS, 29 checks passed, 5 not applicable | `signoff run signoff/bbfb.toml -j 14 --release` in the same `make signoff`, after the lane's; figures recorded by `-j 14 --record` at commit 60ad93d |

The top's static IR drop is 1.45% on VDD and 1.48% on VSS with each lane drawing its own run's power (limit 2.0% per rail); the grid ECO stage added M7 and M8 straps over the lanes for it.
The testbench passes on the routed netlists of both levels from three random starts and from all ones, which also fill the SRAMs (sign-off's gate simulation, 24 of 24 at each level).
The shift simulation runs through all 12 chains of the lane and all 56 of the top on the routed databases.
The release run passed 24 of its 26 steps: both sign-off runs and, on their outputs, every project check with its bad case (both levels' floorplan checks, the shift simulation, the four-state reset check, the lane latency, the level shares, the flat timing's and the read-back's bad cases, the hand-off views), apart from the flat timing and the read-back themselves, which stay as listed misses. Its GDS hashes are lane `4d3389ad` and top `5d700246`. It started from the build cache, which the flow of commit e4b8870 had built from an empty folder and the port and grid ECO stages had completed; a build from an empty folder takes about seven hours to the top's GDS and was not run in one piece.

The hand-off views of both levels (`make handoff`) are built from these databases, and the GDS of each is the one its sign-off run read.
The top's LEF leaves M7 open outside the top's own M7 wires (none of the reserved bands).
`doc/integration.rst` gives the integrator every figure of this release with the run it comes from.

### RTL freeze

The RTL is frozen as of commit 5e96d01, the last change to `rtl/`, which narrowed the tap port to `TAPS` x 16 bits because the lane's first sign-off run found 128 unread inputs.
Coverage (lane: 99.0% of lines and 98.3% of branches) is part of CI from this point on.
Later RTL changes need a reason from a report, a review or a failing test.
The one since is the register port of commit 1874d13, for the testbench's case of a command that settles after the request.

The outline that the 52% starting utilization of the lanes gives is 507.276 x 263.250 um (133,540 um2, 1.93:1), with the long side facing south.
Each lane is 118.692 x 181.980 um.
Both outlines are goals of the sign-off limits.

### Targets

The lane's rebuild at commit a846118 gave the same setup, hold, cell area and IR drop as below, and 39.6 mW in place of 39.7.
Figures come from the release run above (`make signoff` at commit 2410615, the same figures as the sign-off runs of commit 60ad93d) and from the project checks that it ran on the sign-off outputs, on the databases of the flow of commit e4b8870 with the top's port ECO (shift session) of commit 60ad93d and grid ECO of commit 350223f.

| target | limit | measured | source |
|---|---|---|---|
| lane sign-off | SIGNOFF PASS | PASS | lane sign-off run |
| top sign-off | SIGNOFF PASS | PASS | top sign-off run |
| core clock, lane | 1.125 GHz at SS with 5% OCV | setup +16.8 ps at SS, extracted | lane sign-off run |
| core clock, top | 1.125 GHz at SS with 5% OCV | top +1.6 ps at SS; flat -2.3 ps at SS on 2 tap return endpoints (missed) | top sign-off run, `make check-flat-timing` |
| hold, lane | met in both modes at SS, TT and FF | worst +5.5 ps (FF), TT +16.4 ps, SS +29.0 ps, the same in both modes | lane sign-off run |
| hold, top | met in both modes at SS, TT and FF | func and shift +5.1 ps (FF), +12.0 ps (TT), +17.9 ps (SS) | top sign-off run |
| hold, flat | met in both modes at SS, TT and FF | func +2.0 ps (FF), +12.0 ps (TT), +17.9 ps (SS); shift +5.1 ps (FF), +12.0 ps (TT), +6.1 ps (SS) | `make check-flat-timing` |
| transitions, flat | the kit's Liberty limits (320 ps) | 572 pins over at SS (worst 727.8 ps), 347 at TT, 287 at FF: the lanes' input cells behind the top's long wires, the `core_clk` pin of lane 3 (381.3 ps at its clock mux) and the `scan_mode` pins of lanes 0 and 1, whose inverted select reaches lane 0's clock mux at 324.0 ps (missed; two repairs on the routed top were set aside, see open items) | `make check-flat-timing` |
| throughput | 9 core cycles per kick | 9.0 | both sign-off runs, bench workload |
| lane latency | 64 ns | 31.1 to 45.3 ns over 162 phase points, unchanged after each lone converter reset (RTL simulation) | `make check-latency` |
| core_clk insertion, lane pin | 350 ps | 277.4, 267.2, 265.9 and 285.6 ps at SS for lanes 0 to 3, in place, with 59.3, 10.1, 4.0 and 107.2 ps of the top's wire ahead of each pin | `make check-flat-timing` |
| core_clk insertion, block port | 595 ps | 434.7 to 522.5 ps at SS over 17,009 registers | `make check-flat-timing` |
| core_clk skew, lane / across | 80 ps / 100 ps | lane 34.6 ps at SS; across top and lanes 87.7 ps | `make check-flat-timing` |
| converter clocks | skew 80 ps, insertion 350 ps | ADC 6.0 ps / up to 111.1 ps, DAC 2.2 ps / up to 93.3 ps at SS from the block ports | `make check-flat-timing` |
| hold-repair cells | 10% of cell area per level | lane 5.06% (3,241 cells), top 9.27% (2,841 cells), block 5.50% | `make check-level-shares` |
| SLVT share | 35% | lane 6.08%, top 10.31%, block 6.49% | `make check-level-shares` |
| placed cells | about 111,000 | lane 36,808, top 15,765, block 162,997 (taps and fill left out) | `make check-level-shares`; see below |
| SRAM macros | 28 | 28 | RTL |
| starting utilization, lanes | 52% | 51.9% | lane floorplan |
| top channels | 12 um | 10.0 um | trial placement |
| outline | about 2:1, long side south | 507.3 x 263.3 um (1.93:1), lane 118.7 x 182.0 um | both sign-off runs (goals) |
| static IR drop | 1.0% lane, 2.0% top | lane 0.22%; top 1.45% VDD, 1.48% VSS, worst at the lanes' nodes | both sign-off runs |
| power | | lane 39.7 mW, block 186.9 mW (the top alone 27.9 mW) at TT on the workload (estimate: typical-only SRAM models) | both sign-off runs, and a power run of the top alone |
| DRC | clean | lane and top: 0 router markers, 0 deck violations in the judged rules | both sign-off runs |
| hand-off views | read back within 10 ps of flat timing | views better than flat by up to 98.2 ps (shift, SS) on clocked ports and 425.0 ps on ports bounded by `set_max_delay -ignore_clock_latency` (missed) | `make check-handoff` |

The cell count is over the plan.
The first synthesis counted 142,726 cells at TAPS 32 and 139,798 at TAPS 24, so TAPS is set to 24, the legal value nearest the planned size, and the planned size is corrected to about 32,600 cells a lane and 10,400 at the top at synthesis.
Clock trees, hold repair and the ECO take a lane to 36,808 placed cells.

Figures that include an SRAM path rest on the typical-only SRAM models with a 10% derate, and are estimates.

### Open items

* The top of the current sources has not been signed off: its fourth pass had not reached the GDS when this was written (`runs/fourth-pass.rst` gives the stage it reached), so its sign-off, the flat timing across the hierarchy, the level shares, the top's shift simulation and both levels' hand-off views are still to run on it. `doc/integration.rst` gives release 1.0's figures, on the earlier register port.
  On the way, the trim's shift session put three hold buffers on `est_ready` and took the functional setup of the top from +16.0 to -30.2 ps at SS (estimate queue count, and -7.4 ps on the tap return into lane 0); no later stage of the top repairs setup, so the next run of the top needs a functional setup repair after the trim. In that run the trim also left the 887 signal nets that it had routed again marked don't-touch, so that no later hold repair mended the one shift hold miss left (-11.3 ps at FF on a scan link in the estimate queue). From commit 0ddd3de on the trim frees them after its route; no run has used that yet.
* The testbench's wait for `cfg_ack` to fall is written twice, in the common access task and in the host timing case (`duplicates` lists the pair); folding them waits for the next change of the bench, since the bench's checks take about an hour here.
* Most register accesses of the testbench drive all four register port inputs at once, on the falling edge of `cfg_clk`; only the regs run's host timing case settles them apart within the 9 ns budget.
* The lane latency table of the specification counts converter edges without the crossing delays. A cycle model of the RTL with those delays (written for the check, not kept in the repository) moved the worst case from 46.1 to about 47 ns and the shortest from 30.3 to about 29.8 ns, both within the 64 ns limit; `make check-latency` simulates the RTL without delays. The same model puts the sampling edge of the table's third row up to 12 core periods, not 11, after phase 0 at DAC phase + 4; the table's total agrees with the model.
* Flat timing misses (pending row `flat-timing`). Setup at SS misses by 2.3 and 0.6 ps on the tap return into `u_lane_3/tap_data[189]` and `u_lane_0/tap_data[369]`, which the top's own sign-off meets. The top drives those pins with 334 and 702 ps transitions over long wires, and the lane's Liberty setup arcs are scalar values taken with a sharp input, so the lane's input buffer is 167 and 344 ps slower in place than the views allow. The flat transition check fails in every mode and corner: at SS 572 pins are over the kit's 320 ps limit (worst 727.8 ps), nearly all of them lane input cells behind the top's wires, because the lane's views set no limit on their inputs; lane 3's `core_clk` pin reaches its clock mux at 381.3 ps. The second pass missed the tap return by 42.8 ps and the third by 2.6 ps; a third attempt, a slew repair on the routed top with the kit's limit on the lane inputs, was set aside because legalization moved its 984 buffers off the lanes into the band above them, 91 inputs stayed over the limit and setup fell to -51.7 ps (`runs/top-port-eco.rst`). A second slew repair on the routed top (stage `7_slew`) repeated with strong buffers only, repeated every wire over 150 um, freed the 1,106 signal nets that the trim had left don't-touch (on which 89 of the misses sat) and repaired setup after it; on its estimates it left 1 lane input over the limit, but after routing 8 were over (worst 389.0 ps) and the top's own sign-off failed slew on 14 of the top's pins (worst 378.1 ps) and setup by 0.04 ps, so it was set aside too (`runs/top-slew-eco.rst`). Both repairs judged wires that the detailed route then led over M2 and M3 by estimates that it did not keep. The shift hold misses of release 1.0's first build (-2.7 ps) are closed by the port ECO's shift session (+6.1 ps).
* The read-back of the top's hand-off views (`make check-handoff`) fails in all six sessions. OpenSTA's `write_timing_model` sets the derates aside, so the views' setup and hold arcs leave out the level's own 5% OCV, and each clock-to-output arc is the latest arrival alone (up to 98.2 ps apart in shift at SS, 58.9 ps on hold). Ports bounded by `set_max_delay -ignore_clock_latency` cannot be carried by a Liberty view at all (up to 425.0 ps apart).
* The fix for both, for the next pass of both levels: the kit's transition limit on the lane's inputs in its views and the matching transition in its constraints, so that the top's placement and tree leave room for the repeaters; a clock buffer beside each lane's `core_clk` pin before the top's tree is built (the top's wire ahead of the pins is 73.5 and 136.1 ps of Elmore delay for lanes 0 and 3); views whose check arcs carry the level's OCV, with early clock-to-output arcs for hold. The port ECO's shift session derates the lanes' arcs early by 0.92 to stand in for the last of these, a factor read from one flat path.
* `make handoff` ran in the release run's fresh clone with the build cache linked, and built every view of both levels from the signed-off databases. Two faults had stopped an earlier attempt, and are mended: KLayout wrote dates into each GDS, and make ran the final stage again because it weighed the DEF of a three-target rule on its own (`runs/release-run.rst`). A build from an empty folder was not run in one piece (about seven hours of flow before sign-off).
* The top's static IR drop (1.45% VDD, 1.49% VSS) holds each of the 20 M9 straps at the supply over its whole length rather than feeding it from bumps, and puts each lane's whole current on one node at its centre.
* The hand-off SDC holds the block's port constraints and clock groups, but not the lanes' own crossing exceptions, so a flat read of the hand-off netlists with it alone shows the lanes' synchronizer paths as failing (-308 ps setup at SS). Port slacks are not affected.
* The arrival at a lane's clock pin is put between the top's buffer and the lane's first clock cell in proportion to their Elmore delays (`scripts/clock_pin_split.py`), an estimate of the split of the wire's delay; the SPEF carries no receiver pin capacitance, which moves the split by at most 0.004.
* The flow's ECO and trim sessions load three corners at once, and the shift port budgets then count from another register than in sign-off's sessions of one corner; the trim repairs the shift ports 15 ps past zero to cover it.
* `flow/pnr/eco_slew.tcl` repeats the lane view copies of `flow/pnr/eco_port.tcl` and the routing block of `flow/pnr/eco_trim.tcl` (`duplicates` lists both pairs). Folding them into one shared file would change both stages' inputs and run the trim and port ECO again (about two hours), so it waits for the next pass of the top.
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
| `make final-lane`, `make final-top` | a level through its clock tree, routing, ECO, threshold swap, trim, the top's port ECO, slew ECO (set aside) and grid over the lanes, fill, netlist and GDS |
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
