source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl

read_db $build_dir/6_cts.odb
define_corners SS FF
rename read_liberty read_liberty_scene
foreach corner {SS FF} {
  proc read_liberty {file} "read_liberty_scene -corner $corner \$file"
  read_libraries $corner
}
set ::clock_tree_built 1
read_sdc $constraints_dir/${level}_func.sdc
source $platform_dir/setRC.tcl
set_flow_dont_use
unset_dont_use $hold_cells

# global route
# Without -allow_congestion the router stops on any overflow, so detailed
# routing never starts on a congested guide.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
set reports $build_dir/reports
file mkdir $reports
global_route -verbose -congestion_report_file $reports/7_route_congestion.rpt

# repair against the global route
estimate_parasitics -global_routing
set summary [open $reports/7_route_summary.rpt w]
puts $summary [format "global route: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $reports/7_route_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
puts $summary [format "after repair: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# The kit has no antenna rules, so both of these should find nothing.
repair_antennas
check_antennas

# A level whose settings leave the detailed route to its ECO is written
# globally routed: that ECO removes every wire and routes the whole level
# again, so a detailed route here would serve only its first extraction.
if {[info exists route_detailed] && !$route_detailed} {
  odb::dbIntProperty_create [ord::get_db_block] global_route_only 1
  write_db $build_dir/7_route.odb
  puts $summary "detailed route left to the ECO"
  close $summary
  exit
}

# detailed route
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
global_connect
write_db $build_dir/7_route.odb

check_antennas
puts $summary "router violations: [detailed_route_num_drvs]"
close $summary
