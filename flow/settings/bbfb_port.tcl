# The top's side of the lane boundary on the routed top (flow/pnr/eco_port.tcl).
set eco_port 1

# Shift session: hold repair with the lanes' arcs derated early by this
# factor. The level's early derate is 0.95; the views' clock-to-output arcs
# read 3% later than flat timing of the third routed top (rec_data[48] of
# lane 0, 440.7 against 426.4 ps at SS), so the lanes take 0.92.
set eco_port_lane_early_derate 0.92

# Functional session: slew repair with each lane input held to the kit's
# transition limit. Left out: on the third routed top it added 984 buffers
# on 671 nets, but legalization moved the buffers that repair had put over
# the lanes into the band above them, and after routing 91 lane inputs were
# still over 320 ps (worst 634.2 ps) and functional setup at SS fell from
# +1.2 to -51.7 ps (14 endpoints, on the tap return into lane 0). The limit
# belongs in the lane's views before the top is placed; see runs/.
set eco_port_slew 0
