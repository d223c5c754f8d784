# ECO on the routed top
set eco_setup_margin 5.0
# Hold is repaired 8 ps past zero, because the routing that follows moves
# it by a few ps and only threshold swaps mend it afterwards.
set eco_hold_margin 8.0

# The first routed top missed hold at TT (-8.1 ps) as well as at FF, so the
# ECO repairs at TT too.
set eco_corners {SS TT FF}

# The shift clock to the lanes is rebuilt as a small balanced tree (see
# flow/pnr/scan_clock.tcl), with repeaters at most 100 um apart. On the
# placement estimate of the first routed top, 100 um gave 257 ps at the lane
# pins at SS, 70 um 265 ps and 45 um 309 ps, against 218 ps aimed at.
set eco_scan_clock 1
set scan_clock_step 100.0

# The delay ahead of the top's clock muxes is made of SLVT buffers, like the
# lanes' own trees, so that it scales with them from FF to SS. Delay cells
# (HB2xp67, LVT) slowed down about twice as much: each pair moved the top's
# registers 15 ps at FF but 30 ps at SS, and the second routed top missed
# shift hold out of the lanes at SS and into them at FF. A buffer gives
# less delay than a delay cell, so more rounds are allowed.
set scan_clock_delay_cell BUFx2_ASAP7_75t_SL
set scan_clock_delay_rounds 24

# Slew and load are repaired this far, in percent, inside their limits.
set eco_slew_margin 25
set eco_cap_margin 20

# Registers that launch a hold path with less slack than this, in ps, after
# the ECO's routing take the next slower threshold flavour.
set eco_swap_hold_margin 3.0

# The ECO repairs and routes the top again. Kept as routed, the first top
# left its scan_mode and scan-input nets unbuffered (471 slew misses) and
# missed hold in both modes.
set eco_repair_routed 1

# After the functional repair the top is globally routed afresh: the
# incremental router had not finished its 1,675 nets after 35 minutes.
set eco_full_global_route 1

# rounds of faster flavours on the paths that still miss setup
set eco_swap_setup_rounds 3

# Trim of the shift balance on the routed top (flow/pnr/eco_trim.tcl):
# delay cells ahead of the top's clock muxes, a pair a round, while the worst
# shift hold over SS, TT and FF improves and is under the margin (ps).
set eco_trim_scan_delay 1
set eco_trim_delay_cell BUFx2_ASAP7_75t_SL
set eco_trim_margin 10.0
set eco_trim_max_rounds 12

# Hold repair after the trim's delay, in both modes, in ps past zero. A
# margin of 15 ps gave 1,167 hold cells in shift, most of them on scan
# links inside the top, so the extra margin goes to the shift ports alone.
set eco_trim_hold_margin 5.0
set eco_trim_port_margin 15.0
