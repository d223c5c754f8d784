source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_eco.tcl

# Shift-mode trim of the top's clock balance on the routed database.
#
# The ECO's shift session balanced the lanes' scan_clk tree against the top's
# registers on the placement estimate (flow/pnr/scan_clock.tcl). Routed and
# extracted, the lane tree came out slower than estimated, so the ports into
# the lanes missed shift hold at FF (-74.1 ps on the second routed top),
# while the paths out of the lanes kept more than 100 ps. This stage adds
# delay cells ahead of the scan inputs of the top's clock muxes, which only
# shift mode uses, one pair at a time, while the worst shift hold over SS, TT
# and FF improves and stays under the margin (the paths out of the lanes lose
# what the ports into the lanes gain), and routes the few changed nets on the
# routed database.
# A level whose settings do not ask for it is copied unchanged.

if {![info exists eco_trim_scan_delay] || !$eco_trim_scan_delay} {
  file copy -force $build_dir/7_swap.odb $build_dir/7_trim.odb
  exit
}

read_db $build_dir/7_swap.odb
set block [ord::get_db_block]
define_corners SS TT FF
rename read_liberty read_liberty_scene
foreach corner {SS TT FF} {
  proc read_liberty {file} "read_liberty_scene -corner $corner \$file"
  read_libraries $corner
}
set ::clock_tree_built 1
read_sdc $constraints_dir/${level}_shift.sdc
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
# The timer passes no clock through a clock gate whose shift enable is held.
unset_case_analysis [get_ports scan_en]

set reports $build_dir/reports
set summary [open $reports/7_trim_summary.rpt w]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc worst_hold {} {
  return [tcl::mathfunc::min [worst_slack -scene SS -min] [worst_slack -scene TT -min] [worst_slack -scene FF -min]]
}
proc hold_line {label} {
  return [format "%s: shift hold SS %.1f ps, TT %.1f ps, FF %.1f ps" $label \
    [worst_slack -scene SS -min] [worst_slack -scene TT -min] [worst_slack -scene FF -min]]
}
puts $summary [hold_line "before"]

# the clock mux pins that the scan delay chain of the ECO drives
set mux_pins {}
foreach inst [$block getInsts] {
  if {![string match scan_clk_mux_delay_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match *clock_mux* [[$iterm getInst] getName]]} {
      lappend mux_pins $iterm
    }
  }
}
if {[llength $mux_pins] == 0} {
  error "trim: no clock mux pin behind a scan delay cell"
}
puts $summary "trim: mux pins [lmap iterm $mux_pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]"

global_route -start_incremental

# Slew and load on the extracted routing, with scan_mode and scan_en free.
# The ECO's own repair saw the nets of its new cells without parasitics, and
# the scan inputs' port buffers, placed at the ports, left 44 pins of the
# chain heads up to 0.82 ns over the slew limit at SS.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 1 [get_ports scan_mode]
puts $summary "slew and load violations after repair: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
puts $summary [hold_line "after the slew repair"]

set master [[ord::get_db] findMaster $eco_trim_delay_cell]
set added {}
set changed {}
set best [worst_hold]
for {set round 0} {$round < $eco_trim_max_rounds && [worst_hold] < $eco_trim_margin} {incr round} {
  set made {}
  foreach iterm $mux_pins {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set name scan_clk_mux_trim_[llength $added]
    set delay [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $net setDoNotTouch 0
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $out
    $iterm connect $out
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    $out setSigType CLOCK
    lappend added $delay
    lappend made $delay
    dict set changed [$net getName] $net
    dict set changed [$out getName] $out
  }
  set slack [worst_hold]
  puts $summary [hold_line "round [expr {$round + 1}], [llength $added] cells"]
  # A round that makes the worst hold worse is taken back, and the trim stops.
  if {$slack < $best} {
    foreach delay $made {
      set in [[$delay findITerm A] getNet]
      set out [[$delay findITerm Y] getNet]
      set pin [lsearch -inline -not [$out getITerms] [$delay findITerm Y]]
      $pin disconnect
      [$delay findITerm A] disconnect
      [$delay findITerm Y] disconnect
      $pin connect $in
      dict unset changed [$out getName]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $out
      set added [lrange $added 0 end-1]
    }
    puts $summary [hold_line "round [expr {$round + 1}] taken back"]
    break
  }
  set best $slack
}

# Only new and resized cells move: every other instance is held where it
# stands. The nets of the cells that move are routed again.
set held {}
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
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch 1
}
global_route -end_incremental -verbose
detailed_route -output_drc $reports/7_trim_drc.rpt -verbose 1
# global_connect skips don't-touch instances, which left the supply pins of
# the ECO's scan clock cells open.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect
write_db $build_dir/7_trim.odb
puts $summary "cells added: [llength $added], nets routed again: [dict size $changed], router violations: [detailed_route_num_drvs]"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_trim.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/7_trim.spef
}
puts $summary [hold_line "after, extracted"]
close $summary
