# Functional guard of the shift sessions on the routed top (flow/pnr/func_guard.tcl,
# flow/pnr/eco_trim.tcl and flow/pnr/eco_port.tcl).
# Nets whose functional setup slack at SS is under this, in ps, on the
# database that a shift session starts from, are held don't-touch while
# that session repairs shift hold (flow/pnr/func_guard.tcl). A hold buffer
# of the repair adds 20 to 30 ps at SS, so a net over the limit takes the
# usual chain of two; the trim's shift session of the fourth pass added
# 88 ps at SS to est_ready's net (57.1 ps of slack) and its branch into the
# counters. Longer chains are won back by the trim's flavour rounds below.
# On the swapped fourth-pass top, 100 ps would hold 1,461 of 18,203 nets.
set eco_guard_setup_slack 60.0

# The trim's functional session then makes the cells along each path still
# under this margin (ps) at SS one threshold flavour faster, for at most so
# many rounds; the shift session's hold cells keep their flavour.
set eco_trim_setup_margin 5.0
set eco_trim_setup_rounds 3
