# Hold chains of the routed top recast as delay cells (flow/pnr/eco_hold.tcl)
# The kit's delay cells give about two and a half times a BUFx2's delay for
# 1.4 times its area, and scale with it from FF to SS in the same flavour.
set hold_recast_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# hold slack kept at every corner, in ps
set hold_recast_margin 5.0

# setup slack kept where a chain gets slower, in ps
set hold_recast_setup_margin 10.0

# hold slack kept on chains whose paths start or end at a port of the top
# or in a lane, in ps, as the ECO repairs the shift port budgets. Sign-off
# picks its own reference register for the port budgets on its own
# extraction, and read a shift input 8 ps tighter than the flow at FF.
set hold_recast_boundary_margin 15.0
