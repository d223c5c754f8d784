source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl

# Hold chains of the routed top recast as delay cells (stage 7_hold, top only).
#
# The shift sessions of the ECO, the trim and the port ECO repair hold with
# chains of BUFx2, and they left 3,669 hold cells on the fourth-pass top,
# 10.75% of its standard-cell area. flow/pnr/hold_plan.py gives each chain
# the cheapest set of the kit's delay cells that keeps its hold slack at
# every corner in both modes. This session applies the plan: a kept cell
# takes its new master where it stands, a dropped one is taken out and its
# nets joined. Only the kept cells move, and only the nets whose pins
# changed are routed again.

set source 7_split
set result 7_hold

read_db $build_dir/$source.odb
set block [ord::get_db_block]
define_corners SS TT FF
rename read_liberty read_liberty_scene
foreach corner {SS TT FF} {
  proc read_liberty {file} "read_liberty_scene -corner $corner \$file"
  read_libraries $corner
}
set ::clock_tree_built 1
read_sdc $constraints_dir/${level}_func.sdc
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/$source.spef
}

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/7_hold_summary.rpt w]

proc slew_misses {} {
  set pins {}
  foreach corner {SS TT FF} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner -digits 1
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        dict set pins $pin $corner
      } elseif {[string match *VIOLATED* $line]} {
        error "eco_hold: unread line of the slew report: $line"
      }
    }
  }
  return $pins
}
proc slack_line {label} {
  global summary
  set misses [slew_misses]
  puts $summary [format "%s: pins over the transition limit %d, setup SS %.1f ps, hold SS %.1f ps, TT %.1f ps, FF %.1f ps" \
    $label [dict size $misses] [worst_slack -scene SS -max] [worst_slack -scene SS -min] [worst_slack -scene TT -min] \
    [worst_slack -scene FF -min]]
  flush $summary
  return $misses
}
slack_line "func, before"

# plan
set plan_file $reports/7_hold_plan.txt
set channel [open $plan_file]
set keep {}
set drop {}
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string match #* $line]} {
    if {[string match "# *" $line]} {
      puts $summary "plan: [string range $line 2 end]"
    }
    continue
  }
  switch [lindex $line 0] {
    keep { dict set keep [lindex $line 1] [lindex $line 2] }
    remove { lappend drop [lindex $line 1] }
    default { error "eco_hold: unread line of $plan_file: $line" }
  }
}
close $channel

global_route -start_incremental

set changed {}
proc touch_nets {inst} {
  global changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] 1
    }
  }
}

# new masters
set moved {}
dict for {name master_name} $keep {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_hold: no cell $name or master $master_name"
  }
  $inst swapMaster $master
  touch_nets $inst
  lappend moved $inst
}

# Dropped cells: the output net's loads join the input net, unless the
# output net reaches a port, which keeps its name, so the input net's
# driver is moved onto it instead.
set dropped 0
foreach name $drop {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_hold: no cell $name"
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$in_net getBTerms]] > 0 && [llength [$out_net getBTerms]] > 0} {
    puts $summary "kept: $name joins two ports"
    continue
  }
  touch_nets $inst
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  if {[llength [$out_net getBTerms]] > 0} {
    set keep_net $out_net
    set gone_net $in_net
  } else {
    set keep_net $in_net
    set gone_net $out_net
  }
  foreach iterm [$gone_net getITerms] {
    $iterm disconnect
    $iterm connect $keep_net
  }
  dict unset changed [$gone_net getName]
  dict set changed [$keep_net getName] 1
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gone_net
  incr dropped
}

# Only the cells with a new master move: every other instance is held.
set held {}
foreach inst [$block getInsts] {
  if {$inst in $moved} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_hold: no net $name after the edit"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $reports/7_hold_drc.rpt -verbose 1
global_connect
write_db $build_dir/$result.odb
puts $summary "cells recast: [dict size $keep], dropped: $dropped, nets routed again: [dict size $changed], router violations: [detailed_route_num_drvs]"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$result.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/$result.spef
}
set left [slack_line "func, after, extracted"]
close $summary
if {[dict size $left] > 0} {
  error "eco_hold: [dict size $left] pins over their transition limit: [dict keys $left]"
}
