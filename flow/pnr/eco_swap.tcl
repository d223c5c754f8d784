source flow/pnr/setup.tcl
source flow/settings/${level}_eco.tcl

# The last misses after the ECO's routing are mended by threshold flavours
# alone: a slower launching register for hold, faster cells along a path for
# setup. Every flavour has the same layout, so the routing stands and only
# the stream changes. Shift mode runs first, in a session of its own.
set mode $::env(SWAP_MODE)
set source [dict get {shift 7_eco func 7_swap_shift} $mode]
set target [dict get {shift 7_swap_shift func 7_swap} $mode]

# the corners of the ECO; a level's settings may add TT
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

# With the shift enable held at 1 the timer passes no clock through the
# clock gates, so it is left free in both modes.
unset_case_analysis [get_ports scan_en]
foreach corner $eco_corners {
  read_spef -corner $corner $build_dir/7_eco.spef
}

proc slack_line {label} {
  global eco_corners
  set line [format "%s: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $label \
    [worst_slack -scene SS -max] [worst_slack -scene SS -min] [worst_slack -scene FF -min]]
  if {"TT" in $eco_corners} {
    append line [format ", hold TT %.1f ps" [worst_slack -scene TT -min]]
  }
  return $line
}

proc swap {inst flavours} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} $master -> base flavour]
      || ![dict exists $flavours $flavour]} {
    return 0
  }
  set target [[ord::get_db] findMaster ${base}_[dict get $flavours $flavour]]
  if {$target eq "NULL"} {
    return 0
  }
  $inst swapMaster $target
  return 1
}

set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/7_swap_${mode}_summary.rpt w]
puts $summary [slack_line "$mode, before"]

# hold: the launching register of each path under the margin
set swapped 0
foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $eco_swap_hold_margin] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {[llength $cell] != 1} continue
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[swap $inst {SL L L R}]} {
    incr swapped
    puts $summary "hold: [$inst getName] from $master to [[$inst getMaster] getName], slack [format %.1f [get_property $path slack]] ps"
  }
}
puts $summary "registers made slower: $swapped"

# setup: every cell along each failing path, a few rounds
if {$mode eq "func"} {
  set faster 0
  for {set round 0} {$round < $eco_swap_setup_rounds && [worst_slack -scene SS -max] < 0} {incr round} {
    set seen {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] != 1 || [dict exists $seen [get_full_name $cell]]} continue
        dict set seen [get_full_name $cell] 1
        incr faster [swap [sta::sta_to_db_inst $cell] {R L L SL}]
      }
    }
    puts $summary [slack_line "setup round [expr {$round + 1}], $faster cells made faster"]
  }
}

puts $summary [slack_line "$mode, after"]
close $summary
write_db $build_dir/$target.odb
