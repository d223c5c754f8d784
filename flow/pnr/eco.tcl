source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_eco.tcl

# The ECO runs in two sessions, shift mode first, because the timer crashed
# when one session's constraints were swapped for the other's.
set mode $::env(ECO_MODE)
set source [dict get {shift 7_route func 7_eco_shift} $mode]

# The corners that the ECO repairs; a level's settings may add TT.
if {![info exists eco_corners]} {
  set eco_corners {SS FF}
}

read_db $build_dir/$source.odb
define_corners {*}$eco_corners
rename read_liberty read_liberty_scene
foreach corner $eco_corners {
  proc read_liberty {file} "read_liberty_scene -corner $corner \$file"
  read_libraries $corner
}
set ::clock_tree_built 1
read_sdc $constraints_dir/${level}_$mode.sdc
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# A level that its route stage left globally routed is repaired on the
# global-route estimate until the ECO's own detailed route.
set block [ord::get_db_block]
set property [odb::dbIntProperty_find $block global_route_only]
set global_route_only [expr {$property ne "NULL" && [$property getValue]}]

# The kit has one set of extraction rules, so both corners read the same parasitics.
proc extract {name} {
  global build_dir platform_dir eco_corners global_route_only
  if {$global_route_only} {
    estimate_parasitics -global_routing
    return
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc slack_line {label} {
  global eco_corners
  set line [format "%s: setup SS %.1f ps (tns %.1f), hold SS %.1f ps, hold FF %.1f ps (tns %.1f)" $label \
    [worst_slack -scene SS -max] [total_negative_slack -max] [worst_slack -scene SS -min] \
    [worst_slack -scene FF -min] [total_negative_slack -min]]
  if {"TT" in $eco_corners} {
    append line [format ", hold TT %.1f ps" [worst_slack -scene TT -min]]
  }
  return $line
}

# cells before the repair
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/7_eco_${mode}_summary.rpt w]
extract $source
puts $summary [slack_line "$mode, [expr {$global_route_only ? {global-route estimate} : {extracted}}]"]

# A level that the shift session left alone and that meets every limit in
# the functional mode is kept as routed, and so is a level whose settings
# leave its last misses to the threshold swap.
# The routed database is copied rather than written again, because the
# extraction drops the router's patches, and a stream of such a database
# missed four M2 wires of the top.
if {$mode eq "shift" && !$eco_repair_routed && !$global_route_only} {
  file copy -force $build_dir/$source.odb $build_dir/7_eco_shift.odb
  close $summary
  exit
}
if {$mode eq "func"} {
  set property [odb::dbIntProperty_find $block eco_shift_added]
  set shift_added [expr {$property eq "NULL" ? 0 : [$property getValue]}]
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts $summary "slew and load violations: $violations"
  if {$global_route_only} {
    # routed below in any case
  } elseif {!$eco_repair_routed || ($shift_added == 0 && $violations == 0 && [worst_slack -scene SS -max] >= 0
      && [worst_slack -scene SS -min] >= 0 && [worst_slack -scene FF -min] >= 0)} {
    puts $summary "no repair, the routed level is kept"
    file copy -force $build_dir/$source.odb $build_dir/7_eco.odb
    file copy -force $build_dir/$source.spef $build_dir/7_eco.spef
    close $summary
    exit
  }
}
# A level whose settings ask for it is globally routed afresh after the
# functional repair, since every wire is routed again anyway. On the top the
# incremental router had not finished the 1,675 nets of the functional
# repair after 35 minutes in the crossbar band.
if {![info exists eco_full_global_route]} {
  set eco_full_global_route 0
}
set incremental [expr {$mode eq "shift" || !$eco_full_global_route}]
if {$incremental} {
  global_route -start_incremental
}

# A level whose settings ask for it gets its shift clock to the lanes
# rebuilt (see that script). The new nets have no extracted parasitics, so
# the rest of this session works on the placement estimate.
if {$mode eq "shift" && [info exists eco_scan_clock] && $eco_scan_clock} {
  source flow/pnr/scan_clock.tcl
  unset_case_analysis [get_ports scan_en]
  scan_clock_report $summary
  lassign [scan_clock_lanes] removed made
  # Clock nets are routed on the clock layers, estimated on the tree's layer.
  set_wire_rc -clock -layer $clock_wire_layer
  puts $summary "scan clock: $removed buffers removed, [llength $made] placed"
  estimate_parasitics -placement
  scan_clock_delay_top [scan_clock_report $summary] $summary
  puts $summary [slack_line "shift, placement estimate with the new scan clock"]
  flush $summary
  set_case_analysis 1 [get_ports scan_en]
}

# The delay cells serve hold repair alone. Free during the slew repair of a
# trial, they were used as wire repeaters and cost a path 37 ps.
proc repair_hold {} {
  global hold_cells eco_hold_margin hold_buffer_limit
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit
  set_dont_use $hold_cells
}

if {$mode eq "shift"} {
  # Buffer repair skips inputs under case analysis, so the scan inputs, held
  # in the functional mode, are buffered here.
  foreach port [$block getBTerms] {
    if {![string match scan_in* [$port getName]]} continue
    set loads [[$port getNet] getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name ${name}_buffer -net_name ${name}_buffered
  }

  # Hold in the shift mode, where the chain heads see the scan inputs. With
  # the shift enable held at 1 the timer passes no clock through the clock
  # gates (their arc is conditional on SE), so it is left free here.
  unset_case_analysis [get_ports scan_en]
  repair_hold
} else {
  # Slew and load are repaired with scan_mode and scan_en free. Held by case
  # analysis, their nets were never buffered and reached 0.5 ns of slew at SS.
  # The margins cover the routing that follows.
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports scan_mode]

  # setup and hold in the functional mode, with the shift enable free
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_hold

  # The nets of new cells have no extracted parasitics, so their slew is
  # checked once more on the placement estimate. A trial left three scan
  # inputs up to 72 ps over the slew limit behind weak hold cells.
  estimate_parasitics -placement
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports scan_en]
}

# Every net is routed again below, so legalization may move any cell. Buffers
# of pins over a macro start up to 47 um from the nearest row.
detailed_placement -max_displacement {500 400}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts $summary "cells added: $added"

if {$mode eq "shift"} {
  global_route -end_incremental -verbose
  odb::dbIntProperty_create $block eco_shift_added $added
  write_db $build_dir/7_eco_shift.odb
  close $summary
  exit
}

# The router routes every net that has a guide, wired or not, so the old
# wires are removed and the whole block is routed again from its guides.
# Kept, they gave half a million shorts in a trial.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
if {$incremental} {
  global_route -end_incremental -verbose
} else {
  global_route -verbose -congestion_report_file $reports/7_eco_congestion.rpt
}
puts $summary "nets rerouted: $rerouted"

detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
global_connect
if {$global_route_only} {
  [odb::dbIntProperty_find $block global_route_only] setValue 0
  set global_route_only 0
}
write_db $build_dir/7_eco.odb
puts $summary "router violations: [detailed_route_num_drvs]"

extract 7_eco
puts $summary [slack_line "after the ECO, extracted"]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.rpt
