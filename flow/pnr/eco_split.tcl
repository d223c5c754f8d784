source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl

# Transition misses left on the routed top, mended by splitting the loads of
# the buffer that drives them (stage 7_split, top only).
#
# The fourth-pass top left 11 pins over the kit's 320 ps limit at FF in
# both modes, all of them loads of one BUFx24 (wire12540) that drives 52
# AO32 inputs of the estimate queue's write data over some 45 um of wire;
# the farthest loads see 331 ps at FF. The trim's slew repair reported the
# same 11 misses after it had run ("slew and load violations after repair:
# 11"), on the same extraction. This session finds each net with a pin
# over its limit at SS, TT or FF on the extracted routing, and gives the
# far half of its loads a copy of the driver, driven from the driver's own
# input and placed at their centre. Only the new cells move and only the
# nets whose pins changed are routed again. A net whose driver is not a
# buffer is listed and left, and the session fails if any miss is left
# after its extraction.

set source 7_slew
set target 7_split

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
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/7_split_summary.rpt w]

# pins over their transition limit, at each corner, from the timer's report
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
        error "eco_split: unread line of the slew report: $line"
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
set misses [slack_line "before"]

# the nets of the pins over the limit, by their driving instance
set nets {}
dict for {pin corner} $misses {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net eq ""} {
    error "eco_split: no net at $pin"
  }
  dict set nets [get_full_name $net] 1
}

global_route -start_incremental

set changed {}
set added {}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_split: no net $name in the database"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts $summary "left: $name, its driver is not a buffer"
    continue
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] bx by
  # loads by their distance from the driver; the far half moves
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $bx) + abs($y - $by)}] $iterm]
  }
  set loads [lsort -integer -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set copy_name ${name}_split
  set copy [odb::dbInst_create $block [$buffer getMaster] ${copy_name}_buf]
  set out [odb::dbNet_create $block $copy_name]
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $out
  set sx 0
  set sy 0
  foreach item $far {
    set iterm [lindex $item 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $out
  }
  $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend added $copy
  foreach changed_net [list $net $out $input] {
    dict set changed [$changed_net getName] $changed_net
  }
  puts $summary "split: $name ([llength $loads] loads of [[$buffer getMaster] getName] [$buffer getName]), [llength $far] to [$copy getName]"
}
if {[llength $added] == 0} {
  puts $summary "no net to split"
}

# Only the new cells move: every other instance is held where it stands.
set held {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose
detailed_route -output_drc $reports/7_split_drc.rpt -verbose 1
global_connect
write_db $build_dir/$target.odb
puts $summary "cells added: [llength $added], nets routed again: [dict size $changed], router violations: [detailed_route_num_drvs]"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$target.spef
foreach corner {SS TT FF} {
  read_spef -corner $corner $build_dir/$target.spef
}
set left [slack_line "after, extracted"]
close $summary
if {[dict size $left] > 0} {
  error "eco_split: [dict size $left] pins still over their transition limit: [dict keys $left]"
}
