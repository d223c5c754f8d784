source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_eco.tcl
if {[file exists flow/settings/${level}_trim.tcl]} {
  source flow/settings/${level}_trim.tcl
}
source flow/pnr/guard_hold.tcl
if {[file exists flow/settings/${level}_port.tcl]} {
  source flow/settings/${level}_port.tcl
}

# The top's side of the lane boundary, mended on the routed top after the
# trim. Shift mode runs first, in a session of its own.
#
# Flat timing of the third routed top (both levels' routed netlists and
# parasitics) missed where the top's own sign-off, which reads each lane by
# its timing view, met:
# - Functional setup at SS, -2.6 and -0.8 ps, on the tap return into lanes 3
#   and 0. The top drove those lane pins with 334 and 702 ps transitions; 512
#   of the 1,864 lane input pins were over the kit's 320 ps limit at SS and
#   1,144 over 240 ps, most of them tap_data. The lanes' views carry no
#   transition limit on their inputs, so neither the top's repair nor its
#   sign-off saw them, and the views' setup arcs, taken with a sharp input,
#   left out the lanes' input buffers' slower delay.
# - Shift hold at SS, -2.7 and -1.5 ps, on two lane rec_data paths into the
#   estimate queue, which the top's sign-off met by +10.9 and +13.3 ps. A
#   view's clock-to-output arc is the lane's latest arrival, written without
#   derates, and the top derates it early by the level's 5%: from the lane's
#   scan_clk pin to the estimate queue's register, 440.7 ps at SS in the
#   top's session against 426.4 ps in flat timing, 3% less.
#
# The functional session gives each lane input pin the transition limit of
# the kit's cells that it drives (320 ps at SS), in run-time copies of the
# lane views, and repairs slew with the flow's margin, so that every lane
# input stays under 240 ps at SS. The shift session derates the lane
# instances' arcs early by the settings' factor (0.92, the level's 0.95 less
# the 3% above) and repairs hold. Both sessions mend hold
# in all three corners with the trim's margin, and route only the nets whose
# pins changed. A level whose settings do not ask for it, or for one of the
# sessions, is copied unchanged.

set mode $::env(PORT_MODE)
set source [dict get {shift 7_trim func 7_port_shift} $mode]
set target [dict get {shift 7_port_shift func 7_port} $mode]

# A level whose settings leave out a session copies its database.
if {![info exists eco_port] || !$eco_port || ($mode eq "func" && !$eco_port_slew)} {
  file copy -force $build_dir/$source.odb $build_dir/$target.odb
  file copy -force $build_dir/$source.spef $build_dir/$target.spef
  exit
}

# Run-time copies of the lane views with a transition limit on each input
# pin: the kit's default limit of the corner, read from its buffer library.
set view_dir $build_dir/port_views
file mkdir $view_dir
foreach corner {SS TT FF} {
  set lower [string tolower $corner]
  set kit_lib $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)} [exec zcat $kit_lib] -> limit]} {
    error "eco_port: no default_max_transition in $kit_lib"
  }
  set channel [open $lane_dir/bbfb_lane_$lower.lib]
  set text [read $channel]
  close $channel
  set count [regsub -all {(direction\s*:\s*input\s*;)} $text "\\1\n      max_transition : $limit ;" text]
  if {$count == 0} {
    error "eco_port: no input pin in $lane_dir/bbfb_lane_$lower.lib"
  }
  set channel [open $view_dir/bbfb_lane_$lower.lib w]
  puts -nonewline $channel $text
  close $channel
  dict set input_limit $corner $limit
}
set lane_dir $view_dir

read_db $build_dir/$source.odb
set block [ord::get_db_block]
define_corners SS TT FF
rename read_liberty read_liberty_scene
foreach corner {SS TT FF} {
  proc read_liberty {file} "read_liberty_scene -corner $corner \$file"
  read_libraries $corner
}
set ::clock_tree_built 1
read_sdc $constraints_dir/${level}_$mode.sdc
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/$source.spef
}
# The timer passes no clock through a clock gate whose shift enable is held.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  # The lane's clock-to-output arcs, early by the views' excess (see above).
  set_timing_derate -early $eco_port_lane_early_derate -cell_delay [get_cells u_lane_*]
}

# The clock trees and the shift trim stay as they are.
foreach inst [$block getInsts] {
  if {[string match scan_clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/7_port_${mode}_summary.rpt w]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc slack_line {label} {
  global mode summary
  puts $summary [format "%s, %s: setup SS %.1f ps, hold SS %.1f ps, TT %.1f ps, FF %.1f ps" $mode $label \
    [worst_slack -scene SS -max] [worst_slack -scene SS -min] [worst_slack -scene TT -min] [worst_slack -scene FF -min]]
  flush $summary
}
# lane input pins over a transition (ps)
proc lane_inputs_over {threshold} {
  global block
  set count 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bbfb_lane"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      # the worst over the corners loaded, which is SS's
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $threshold} {
        incr count
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return [list $count $worst]
}
proc slew_line {label} {
  global summary input_limit eco_slew_margin
  set limit [dict get $input_limit SS]
  set target [expr {$limit * (100.0 - $eco_slew_margin) / 100.0}]
  lassign [lane_inputs_over $limit] over_limit worst
  lassign [lane_inputs_over $target] over_target worst
  puts $summary [format "%s: lane input pins at SS over %.0f ps: %d, over %.0f ps: %d, worst %.1f ps" \
    $label $limit $over_limit $target $over_target $worst]
  flush $summary
}
slack_line "before"

global_route -start_incremental

if {$mode eq "func"} {
  slew_line "before"
  # Slew and load with scan_mode and scan_en free, so that their nets are
  # repaired too.
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  puts $summary "slew and load violations after repair: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
  slew_line "after the slew repair"
  slack_line "after the slew repair"
}

# hold, in all three corners; in shift mode, off the nets that the
# functional mode needs (flow/pnr/func_guard.tcl)
if {$mode eq "shift"} {
  lassign [guard_on $reports/7_port_guard.txt] guarded split
  puts $summary "nets held for the functional mode: [llength $guarded]; listed nets no longer in the database: [llength $split] ([lrange $split 0 39])"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_trim_hold_margin -max_buffer_percent $hold_buffer_limit
set_dont_use $hold_cells
if {$mode eq "shift"} {
  guard_off $guarded
}
slack_line "after the hold repair"

# Only new and resized cells move: every other instance is held where it
# stands. The nets of the cells that move are routed again. Repeaters of
# wires that run over a lane start away from the rows.
set held {}
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
}
puts $summary "cells new or resized: $moved"
detailed_placement -max_displacement {500 400}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $reports/7_port_${mode}_drc.rpt -verbose 1
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect
write_db $build_dir/$target.odb
puts $summary "nets routed again: [dict size $changed], router violations: [detailed_route_num_drvs]"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$target.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/$target.spef
}
slack_line "after, extracted"
if {$mode eq "func"} {
  slew_line "after, extracted"
}
close $summary
