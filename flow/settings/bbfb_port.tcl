# The top's side of the lane boundary on the routed top (flow/pnr/eco_port.tcl):
# slew repair with the lane inputs held to the kit's transition limit, and
# hold repair in shift mode with the lanes' arcs derated early by this factor.
# The level's early derate is 0.95; the views' clock-to-output arcs read 3%
# later than flat timing of the third routed top (rec_data[48] of lane 0,
# 440.7 against 426.4 ps at SS), so the lanes take 0.92.
set eco_port 1
set eco_port_lane_early_derate 0.92
