source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_eco.tcl
if {[file exists flow/settings/${level}_trim.tcl]} {
  source flow/settings/${level}_trim.tcl
}
source flow/pnr/guard_hold.tcl

# Shift-mode trim of the top's clock balance, and hold repair in both modes,
# on the routed database. Shift mode runs first, in a session of its own.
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
# routed database. The delay cannot serve both corners where the top's
# registers and the lanes' scale differently from FF to SS (on the second
# routed top, -24.7 ps at SS out of the lanes against -9.9 ps at FF into
# them), so the paths that still miss then get hold cells of their own, on
# whichever side of the lane boundary they end. The functional session then
# mends the hold and slew misses that the ECO's routing left in that mode.
# A level whose settings do not ask for it is copied unchanged.

set mode $::env(TRIM_MODE)
set source [dict get {shift 7_swap func 7_trim_shift} $mode]
set target [dict get {shift 7_trim_shift func 7_trim} $mode]
set parasitics [dict get {shift 7_eco func 7_trim_shift} $mode]

if {![info exists eco_trim_scan_delay] || !$eco_trim_scan_delay} {
  file copy -force $build_dir/$source.odb $build_dir/$target.odb
  exit
}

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
  read_spef -corner $corner $build_dir/$parasitics.spef
}
# The timer passes no clock through a clock gate whose shift enable is held.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# The shift port budgets count from a register near the mean arrival of
# scan_clk over the corners loaded. Sign-off loads one corner at a time and
# may take another register: on the second routed top the ports into the
# lanes read -9.9 ps at FF there against -0.4 ps in a session of three
# corners. Repair here sees the ports 15 ps earlier on the hold side.
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set shift_inputs [get_ports {scan_in* adc_data_* adc_turn_* adc_valid_* cfg_req cfg_we cfg_addr* cfg_wdata* est_ready}]
  set_input_delay {*}$outside -min -$eco_trim_port_margin $shift_inputs
  set_output_delay {*}$outside -min -$eco_trim_port_margin [all_outputs]
}

# The scan_clk tree to the lanes stays as the ECO built it.
foreach inst [$block getInsts] {
  if {[string match scan_clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Repair sizes and buffers with the platform's wire RC, the flow's cells and
# its routing layers. Without them the second routed top's trim only resized
# cells and left 35 pins of the scan chain heads over the slew limit.
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set reports $build_dir/reports
set summary [open $reports/7_trim_${mode}_summary.rpt w]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
proc worst_hold {} {
  return [tcl::mathfunc::min [worst_slack -scene SS -min] [worst_slack -scene TT -min] [worst_slack -scene FF -min]]
}
proc hold_line {label} {
  global mode summary
  puts $summary [format "%s, %s: setup SS %.1f ps, hold SS %.1f ps, TT %.1f ps, FF %.1f ps" $mode $label \
    [worst_slack -scene SS -max] [worst_slack -scene SS -min] [worst_slack -scene TT -min] [worst_slack -scene FF -min]]
  flush $summary
}
hold_line "before"

global_route -start_incremental

# Slew and load on the extracted routing, with scan_mode and scan_en free.
# The ECO's own repair saw the nets of its new cells without parasitics, and
# the scan inputs' port buffers, placed at the ports, left 44 pins of the
# chain heads up to 0.82 ns over the slew limit at SS.
set held_modes {shift {scan_mode 1} func {scan_mode 0 scan_en 0}}
foreach {port value} [dict get $held_modes $mode] {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
foreach {port value} [dict get $held_modes $mode] {
  set_case_analysis $value [get_ports $port]
}
puts $summary "slew and load violations after repair: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
hold_line "after the slew repair"

set added {}
set changed {}
if {$mode eq "shift"} {
  # The clock mux pins that scan_clk reaches through buffers and through the
  # ECO's delay cells. The ECO adds no delay cell where the lanes' registers
  # are already early enough, so the pins are found from the port.
  set mux_pins {}
  foreach inst [$block getInsts] {
    if {![string match *clock_mux* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      while {[set driver [$net getFirstOutput]] ne "NULL"
             && [set input [[$driver getInst] findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
        set net [$input getNet]
      }
      if {$driver eq "NULL" && "scan_clk" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        lappend mux_pins $iterm
      }
    }
  }
  if {[llength $mux_pins] == 0} {
    error "trim: scan_clk reaches no clock mux pin"
  }
  puts $summary "trim: mux pins [lmap iterm $mux_pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]"

  set master [[ord::get_db] findMaster $eco_trim_delay_cell]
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
    hold_line "round [expr {$round + 1}], [llength $added] cells"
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
      hold_line "round [expr {$round + 1}] taken back"
      break
    }
    set best $slack
  }
}

# hold cells on the paths that still miss; in shift mode, off the nets that
# the functional mode needs (flow/pnr/func_guard.tcl)
if {$mode eq "shift"} {
  lassign [guard_on $reports/7_trim_guard.txt] guarded split
  puts $summary "nets held for the functional mode: [llength $guarded]; listed nets no longer in the database: [llength $split] ([lrange $split 0 39])"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_trim_hold_margin -max_buffer_percent $hold_buffer_limit
set_dont_use $hold_cells
if {$mode eq "shift"} {
  guard_off $guarded
}
hold_line "after the hold repair"

# Functional setup that the shift session's hold repair still took is won
# back by faster threshold flavours along the failing paths, which keep
# every cell's place and pins. The shift session's hold cells keep theirs.
if {$mode eq "func"} {
  set faster 0
  for {set round 0} {$round < $eco_trim_setup_rounds && [worst_slack -scene SS -max] < $eco_trim_setup_margin} {incr round} {
    set seen {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $eco_trim_setup_margin] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] != 1 || [dict exists $seen [get_full_name $cell]]} continue
        dict set seen [get_full_name $cell] 1
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[string match hold* [$inst getName]] || $master in $hold_cells
            || ![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base flavour]} continue
        set faster_master [[ord::get_db] findMaster ${base}_[dict get {R L L SL} $flavour]]
        if {$faster_master eq "NULL"} continue
        $inst swapMaster $faster_master
        incr faster
      }
    }
    hold_line "setup round [expr {$round + 1}], $faster cells made faster"
  }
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
detailed_route -output_drc $reports/7_trim_${mode}_drc.rpt -verbose 1
# The nets are held only for their own route. Left held, they kept later
# hold repairs off a shift link in the estimate queue (-11.3 ps at FF).
foreach net [dict values $changed] {
  $net setDoNotTouch 0
}
# global_connect skips don't-touch instances, which left the supply pins of
# the ECO's scan clock cells open.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect
write_db $build_dir/$target.odb
puts $summary "cells added: [llength $added], nets routed again: [dict size $changed], router violations: [detailed_route_num_drvs]"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$target.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/$target.spef
}
hold_line "after, extracted"
close $summary
