source flow/pnr/setup.tcl
source flow/settings/${level}_hold.tcl

# Slack and delay of every hold-repair cell in one mode at one corner,
# read by flow/pnr/hold_plan.py. One corner a session, as sign-off times
# them, so that the port budgets take the same reference register.

set source $::env(HOLD_SOURCE)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set out_file $::env(HOLD_OUT)

read_db $build_dir/$source.odb
set block [ord::get_db_block]
define_corners $corner
rename read_liberty read_liberty_scene
proc read_liberty {file} "read_liberty_scene -corner $corner \$file"
read_libraries $corner
set ::clock_tree_built 1

# With the shift enable held at 1 the timer passes no clock through the
# clock gates, so in shift the constraints are read with it free. Their
# registers are then timed, and counted in the mean clock arrival that the
# port budgets take, which gives sign-off's reference register: held, the
# shift inputs' reference was 26 ps later at FF on the split top.
if {$mode eq "shift"} {
  rename set_case_analysis set_case_analysis_held
  proc set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] ne "scan_en"} {
        lappend kept $object
      }
    }
    if {[llength $kept] > 0} {
      set_case_analysis_held $value $kept
    }
  }
}
read_sdc $constraints_dir/${level}_$mode.sdc
if {$mode eq "shift"} {
  rename set_case_analysis {}
  rename set_case_analysis_held set_case_analysis
}
read_spef -corner $corner $build_dir/$source.spef

proc slack {pin side} {
  set value [get_property $pin slack_$side]
  if {![string is double -strict $value]} {
    return inf
  }
  return $value
}

proc arc_delays {inst} {
  set edge [get_timing_edges -from [get_pins [$inst getName]/A] -to [get_pins [$inst getName]/Y]]
  if {$edge eq ""} {
    error "hold_slack: no arc through [$inst getName]"
  }
  set early [expr {min([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
  set late [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
  return [list $early $late]
}

set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_insts $inst
  }
}
if {[llength $hold_insts] == 0} {
  error "hold_slack: no hold-repair cell in $source"
}

proc stops {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [$master getName]]}
}

# Hold cells ahead of each cell through logic, up to the launching
# registers: a path can pass two chains that a gate or an input buffer
# parts, and those chains share its slack.
proc upstream_hold {inst} {
  set found {}
  set visited {}
  set queue [list $inst]
  while {[llength $queue] > 0 && [dict size $visited] < 200} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set name [$source getName]
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      if {[regexp {^hold\d+$} $name]} {
        if {$current ne $inst} {
          lappend found $name
          continue
        }
      }
      if {[stops $source]} continue
      lappend queue $source
    }
  }
  # a cone too large to walk is marked, and its chain shares its slack widely
  if {[llength $queue] > 0} {
    lappend found +
  }
  return $found
}

# Cells that a port or a lane reaches through logic, forward from the
# top's inputs and the lanes' outputs and back from the top's outputs and
# the lanes' inputs. Sign-off extracts its own parasitics and picks its own
# reference register for the port budgets, a few ps away from this
# session's, so chains on these paths keep a wider margin.
proc cone {nets direction} {
  set found {}
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {[stops $inst] || [dict exists $found [$inst getName]]} continue
      dict set found [$inst getName] 1
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}
set forward_nets {}
set backward_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward_nets [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend backward_nets [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_lane_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} {
      lappend forward_nets [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      lappend backward_nets [$iterm getNet]
    }
  }
}
set boundary_cells [dict merge [cone $forward_nets forward] [cone $backward_nets backward]]

set channel [open $out_file w]
puts $channel "# hold_slack.tcl on $source, $mode at $corner: worst hold [format %.2f [worst_slack -min]] ps, worst setup [format %.2f [worst_slack -max]] ps"

# one line a cell: name, master, hold and setup slack at its output, arc
# delays, the driver of its input and the loads of its output
foreach inst $hold_insts {
  set y [get_pins [$inst getName]/Y]
  lassign [arc_delays $inst] early late
  set in_net [[$inst findITerm A] getNet]
  set driver [$in_net getFirstOutput]
  if {$driver ne "NULL"} {
    set from [[$driver getInst] getName]/[[$driver getMTerm] getName]
  } else {
    set from port:[[lindex [$in_net getBTerms] 0] getName]
  }
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
    lappend loads port:[$bterm getName]
  }
  set boundary [expr {[dict exists $boundary_cells [$inst getName]]}]
  puts $channel [list cell [$inst getName] [[$inst getMaster] getName] [slack $y min] [slack $y max] $early $late $boundary $from $loads \
    [upstream_hold $inst]]
}

# The delay cells' arcs, measured in place of a sample of the hold cells
# and taken back, give their delay against the buffer's on the same wires.
set sample {}
for {set index 0} {$index < [llength $hold_insts]} {incr index [expr {max(1, [llength $hold_insts] / 40)}]} {
  lappend sample [lindex $hold_insts $index]
}
foreach inst $sample {
  set original [$inst getMaster]
  set line [list trial [$inst getName] [$original getName] {*}[arc_delays $inst]]
  foreach name $hold_recast_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "hold_slack: no master $name"
    }
    $inst swapMaster $master
    lappend line $name {*}[arc_delays $inst]
  }
  $inst swapMaster $original
  puts $channel $line
}
close $channel
puts "hold_slack: [llength $hold_insts] cells, $mode at $corner"
