# Hold chains of the routed top recast as delay cells (flow/pnr/eco_hold.tcl)
# The kit's delay cells give about two and a half times a BUFx2's delay for
# 1.4 times its area, and scale with it from FF to SS in the same flavour.
set hold_recast_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# hold slack kept at every corner, in ps
set hold_recast_margin 5.0

# setup slack kept where a chain gets slower, in ps
set hold_recast_setup_margin 10.0

# hold slack kept on chains whose paths start or end in a lane, in ps, as
# the shift port budgets are repaired, because the lanes' views are read
# instead of their netlists
set hold_recast_lane_margin 15.0
