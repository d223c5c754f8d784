# clocks
create_clock -name core_clk -period 888.889 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name adc_clk_$lane -period 8000 [get_ports adc_clk_$lane]
  create_clock -name dac_clk_$lane -period 8000 [get_ports dac_clk_$lane]
}
create_clock -name cfg_clk -period 20000 [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 200 [get_clocks {adc_clk_* dac_clk_*}]
set_clock_uncertainty -setup 500 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode holds scan_mode and scan_en low, so the clock muxes pass
# the functional clocks and the clock gates follow their enables.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The lanes' views carry both modes, so their scan_clk pins are clock pins.
# The tester holds scan_clk low in functional mode, and each lane's clock
# muxes then pass only its functional clocks.
set_case_analysis 0 [get_pins u_lane_*/scan_clk]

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

# converter ports, south edge
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival adc_clk_$lane]
  set_input_delay {*}$outside -max 3600 [get_ports "adc_data_$lane* adc_turn_$lane adc_valid_$lane"]
  set_input_delay {*}$outside -min 0 [get_ports "adc_data_$lane* adc_turn_$lane adc_valid_$lane"]

  set outside [at_mean_arrival dac_clk_$lane]
  set_output_delay {*}$outside -max 4000 [get_ports "dac_data_$lane* dac_valid_$lane"]
  set_output_delay {*}$outside -min 0 [get_ports "dac_data_$lane* dac_valid_$lane"]
}

# register port, north edge
set outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max 9000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 9000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# estimate stream, north edge
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 400 [get_ports {est_data* est_valid}]
set_output_delay {*}$outside -min 0 [get_ports {est_data* est_valid}]
set_input_delay {*}$outside -max 350 [get_ports est_ready]
set_input_delay {*}$outside -min 0 [get_ports est_ready]

# register port crossings
# The port samples cfg_req, cfg_we, cfg_addr and cfg_wdata on cfg_clk, so the
# port budget above times them into cfg_clk registers. The sampled request and
# the sampled command leave those registers at the same cfg_clk edge; the
# request reaches the core through a two-flop synchronizer, and the core loads
# the command two core edges after the first flop takes the request, so the
# command has two core periods from its launch, and this bound of one core
# period keeps it a period ahead. The cfg side's running flag goes through a
# synchronizer of its own.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The acknowledge level and the core's running flag are synchronized to
# cfg_clk, and cfg_rdata captures the read data, which is held while the
# acknowledge is high. One core period keeps the data ahead of the acknowledge.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# asynchronous clocks, so no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# lane crossings
# The lanes' converter crossings are seen only when the lanes are read as
# netlists for flat timing. They carry the bounds of the lane constraints.
if {[llength [get_cells -quiet u_lane_0/*]] > 0} {
  foreach lane {0 1 2 3} {
    # receive FIFO: Gray write pointer, running flag, toggles and held storage
    set_max_delay 888.889 -ignore_clock_latency -from [get_clocks adc_clk_$lane] -to [get_clocks core_clk]
    # asynchronous clocks, so no hold relation
    set_false_path -hold -from [get_clocks adc_clk_$lane] -to [get_clocks core_clk]
    # receive FIFO: Gray release pointer and running flag
    set_max_delay 888.889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk_$lane]
    # asynchronous clocks, so no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk_$lane]
    # transmit FIFO: Gray write pointer, running flag and held storage; the
    # placement rule's margin needs this and the DAC side's toggle each
    # within 600 ps (see the lane constraints)
    set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk_$lane]
    # asynchronous clocks, so no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk_$lane]
    # transmit FIFO: Gray read pointer, running flag and toggles, 600 ps as above
    set_max_delay 600 -ignore_clock_latency -from [get_clocks dac_clk_$lane] -to [get_clocks core_clk]
    # asynchronous clocks, so no hold relation
    set_false_path -hold -from [get_clocks dac_clk_$lane] -to [get_clocks core_clk]
  }
}

# resets
set reset_ports [get_ports {core_rst_n cfg_rst_n adc_rst_n_* dac_rst_n_*}]
# Each reset is asserted asynchronously at its synchronizers, in the top and
# in the lanes, and released through them, so the port only needs a bound
# that keeps the net short.
set_max_delay 888.889 -ignore_clock_latency -from $reset_ports
# asynchronous inputs, so no hold relation
set_false_path -hold -from $reset_ports
