# clocks
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name adc_clk -period 8000 [get_ports adc_clk]
create_clock -name dac_clk -period 8000 [get_ports dac_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 200 [get_clocks {adc_clk dac_clk}]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds scan_mode and scan_en low, so the clock muxes pass
# the functional clocks and the clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The chain inputs are driven only in shift. In functional mode they are held
# low, like scan_en, so the scan inputs of the chain heads see no data.
set_case_analysis 0 [get_ports scan_in*]

# The chain outputs are read only in shift mode. In functional mode they
# carry the state of each chain's last flop, which nothing outside samples,
# so the delay only marks them as ports and the path to them is false.
set_output_delay 0 -clock core_clk [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

source flow/constraints/common.sdc
source /opt/signoff/sdc.tcl

# converter ports
# The block budgets (3.6 ns in, 4.0 ns out) plus 100 ps for the top's port
# buffer and its wire in the south band.
set outside [at_mean_arrival adc_clk]
set_input_delay {*}$outside -max 3700 [get_ports {adc_data* adc_turn adc_valid}]
set_input_delay {*}$outside -min 0 [get_ports {adc_data* adc_turn adc_valid}]

set outside [at_mean_arrival dac_clk]
set_output_delay {*}$outside -max 4100 [get_ports {dac_data* dac_valid}]
set_output_delay {*}$outside -min 0 [get_ports {dac_data* dac_valid}]

# tap return
# Late: the tap macro's clock to output with its derate (218 ps + 10%, so
# 240 ps), the 2:1 bank select (about 60 ps) and about 250 um of buffered
# strip wire to the farthest lane (about 300 ps) give 600 ps. Early: the
# derated 196 ps less the 40 ps by which the macro clock may lead the lane
# registers, rounded down to 150 ps.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 600 [get_ports {tap_data* tap_valid}]
set_input_delay {*}$outside -min 150 [get_ports {tap_data* tap_valid}]

# other core ports
# Each input leaves a top register a few microns from the pin. Late: its clock
# to output at SS (about 60 ps), a clock up to 40 ps after the lane's and
# 20 ps of wire give 120 ps. Early: a clock to output of about 20 ps at FF
# and a clock up to 40 ps before the lane's give -20 ps.
set core_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 120 $core_inputs
set_input_delay {*}$outside -min -20 $core_inputs

# Each output is captured by a top register a few microns from the pin. Late:
# its setup at SS (about 20 ps), a clock up to 40 ps before the lane's and
# 40 ps for wire and a buffer give 100 ps. Early: its hold (about 10 ps) and a
# clock up to 40 ps after the lane's give -50 ps.
set core_outputs [get_ports {tap_req tap_first tap_bin* reg_ack reg_rdata* rec_valid rec_data*}]
set_output_delay {*}$outside -max 100 $core_outputs
set_output_delay {*}$outside -min -50 $core_outputs

# crossings
# The receive FIFO sends its Gray write pointer, its running flag and its
# overflow and phase toggles to core_clk, and the core reads the storage
# entry that the pointer has made visible, which is held until the pop. One
# core period keeps a pointer within one step and the storage ahead of it.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
# asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]

# The core side returns its Gray release pointer and its running flag to
# adc_clk. One core period keeps the pointer within one step.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
# asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# The transmit FIFO sends its Gray write pointer and its running flag to
# dac_clk, and the DAC output register reads the storage entry that the
# pointer has made visible, which is held until it is read. The DAC side
# returns its Gray read pointer, its running flag and its underflow and phase
# toggles to core_clk.
# The placement rule of the specification (Receive and sequencing) lets a
# kick be pushed four core cycles after the phase that the DAC toggle shows.
# The write pointer then moves 2T (1777.8 ps) before the dac_clk edge that
# must take it, less the toggle's delay to the core's first synchronizer flop,
# and it reaches the DAC side's first synchronizer flop a delay later again.
# Each of the two delays is bounded to 600 ps, which leaves 577.8 ps for the
# 200 ps setup uncertainty of the converter clocks, the skew of each clock
# within the lane and the flop's setup.
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk]
# asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk]

# DAC side to core: read pointer, running flag and toggles (see above).
set_max_delay 600 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks core_clk]
# asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks core_clk]

# resets
# Each reset is asserted asynchronously at its synchronizer and released
# through it, so the port only needs a bound that keeps the net short.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n dac_rst_n}]
# asynchronous inputs, so no hold relation
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n dac_rst_n}]
