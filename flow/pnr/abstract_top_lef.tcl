source flow/pnr/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]
set lef_out [expr {[info exists ::env(LEF_OUT)] ? $::env(LEF_OUT) : "$build_dir/$level.lef"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set top_level [$m7 getRoutingLevel]

# M7 tracks
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
set half_width [expr {[$m7 getWidth] / 2}]

# A shape takes every M7 track whose wire would come nearer to it than the
# spacing of its net. The obstruction then covers exactly the width of those
# tracks, so the free track beside it stays legal for the chip's router.
proc take_tracks {x0 y0 x1 y1 spacing} {
  global track_origin track_count track_step half_width taken shapes
  set reach [expr {$half_width + $spacing}]
  set first [expr {max(0, int(floor(double($x0 - $reach - $track_origin) / $track_step)) + 1)}]
  set last [expr {min($track_count - 1, int(ceil(double($x1 + $reach - $track_origin) / $track_step)) - 1)}]
  for {set track $first} {$track <= $last} {incr track} {
    lappend taken($track) [list $y0 $y1]
  }
  incr shapes
}

# The boxes of a via on M7 and on the cuts above it, placed at its origin.
proc via_boxes {via x y spacing} {
  global m7 top_level cuts
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set x0 [expr {$x + [$box xMin]}]
    set y0 [expr {$y + [$box yMin]}]
    set x1 [expr {$x + [$box xMax]}]
    set y1 [expr {$y + [$box yMax]}]
    if {$layer eq $m7} {
      take_tracks $x0 $y0 $x1 $y1 $spacing
    } elseif {[$layer getType] eq "CUT" && [[$layer getLowerLayer] getRoutingLevel] >= $top_level} {
      set key [$layer getName],$x,$y
      if {[info exists cuts($key)]} {
        lassign $cuts($key) a b c d
        set cuts($key) [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
      } else {
        set cuts($key) [list $x0 $y0 $x1 $y1]
      }
    }
  }
}

set shapes 0

# signal and clock wires
# The clock's root nets carry a rule of double spacing, which the chip's
# wires must keep as well.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set spacing [$m7 getSpacing]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getLayerRule $m7] ne "NULL"} {
    set spacing [expr {max($spacing, [[$rule getLayerRule $m7] getSpacing])}]
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        via_boxes $via {*}[$shape getViaXY] $spacing
        continue
      }
      set layer [$shape getTechLayer]
      if {$layer eq $m7} {
        take_tracks [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $spacing
      } elseif {[$layer getRoutingLevel] > $top_level} {
        error "[$net getName] has a wire on [$layer getName], above the top routing layer"
      }
    }
  }
}
set signal_shapes $shapes

# supply straps and vias
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        via_boxes $via {*}[$box getViaXY] [$m7 getSpacing]
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m7} {
        take_tracks [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$m7 getSpacing]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        dict lappend supply_pins [$net getName] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "M7 shapes: $signal_shapes of signal and clock nets, [expr {$shapes - $signal_shapes}] of the supplies"

# Macros and fill would need their own M7 shapes here. There are none today,
# so the script stops rather than write an abstract that misses them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] >= $top_level} {
      error "[$inst getName] ([$master getName]) has geometry on [$layer getName]"
    }
  }
}
if {[llength [$block getFills]]} {
  error "the block holds metal fill, which the abstract does not show"
}

# Pieces on one track closer than this are joined. The layers below M7 are
# blocked, so a gap this short could only serve a jog between two M8 vias.
set merge_gap [dbu 1.0]
set runs {}
foreach track [lsort -integer [array names taken]] {
  set merged {}
  foreach span [lsort -integer -index 0 $taken($track)] {
    lassign $span y0 y1
    if {[llength $merged] && $y0 - [lindex $merged end 1] < $merge_gap} {
      lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
    } else {
      lappend merged [list $y0 $y1]
    }
  }
  foreach span $merged {
    lappend runs [list {*}$span $track]
  }
}

# Neighbouring tracks taken over the same span become one rectangle.
set obstructions {}
set open {}
foreach run $runs {
  lassign $run y0 y1 track
  set key "$y0 $y1"
  if {[dict exists $open $key] && [lindex [dict get $open $key] 1] == $track - 1} {
    dict set open $key [list [lindex [dict get $open $key] 0] $track]
    continue
  }
  if {[dict exists $open $key]} {
    lappend obstructions [list $y0 $y1 {*}[dict get $open $key]]
  }
  dict set open $key [list $track $track]
}
dict for {key span} $open {
  lappend obstructions [list {*}$key {*}$span]
}
set m7_rects [lmap obstruction $obstructions {
  lassign $obstruction y0 y1 first last
  list [expr {max([$die xMin], $track_origin + $first * $track_step - $half_width)}] $y0 \
    [expr {min([$die xMax], $track_origin + $last * $track_step + $half_width)}] $y1
}]
puts "M7 obstructions: [llength $m7_rects] rectangles on [array size taken] of $track_count tracks"

# abstract
proc rect {box} {
  lassign $box x0 y0 x1 y1
  format "RECT %.3f %.3f %.3f %.3f ;" [um $x0] [um $y0] [um $x1] [um $y1]
}

set channel [open $lef_out w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $channel "MACRO $level"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN $level 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;" [um [$die dx]] [um [$die dy]]]

# signal pins
set ports [lsort -index 0 [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [list [port_name $bterm] $bterm]}
}]]
foreach port $ports {
  lassign $port name bterm
  puts $channel "  PIN $name"
  puts $channel "    DIRECTION [$bterm getIoType] ;"
  puts $channel "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $channel "    PORT"
    foreach box [$bpin getBoxes] {
      puts $channel "      LAYER [[$box getTechLayer] getName] ;"
      puts $channel "        [rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
    }
    puts $channel "    END"
  }
  puts $channel "  END $name"
}

# The supply pins are the straps of the M8 and M9 mesh, where the chip's
# grid lands on the block.
dict for {net straps} $supply_pins {
  puts $channel "  PIN $net"
  puts $channel "    DIRECTION INOUT ;"
  puts $channel "    USE [[$block findNet $net] getSigType] ;"
  puts $channel "    PORT"
  set previous ""
  foreach strap [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $straps]]] {
    if {[lindex $strap 0] ne $previous} {
      set previous [lindex $strap 0]
      puts $channel "      LAYER $previous ;"
    }
    puts $channel "        [rect [lrange $strap 1 end]]"
  }
  puts $channel "    END"
  puts $channel "  END $net"
}

# Every layer below M7 is closed over the whole outline. M7 is closed only
# where the block's own wires and straps stand, and the cuts of the mesh's
# via stacks are closed where they stand.
puts $channel "  OBS"
for {set routing_level 1} {$routing_level < $top_level} {incr routing_level} {
  puts $channel "    LAYER [[$tech findRoutingLayer $routing_level] getName] ;"
  puts $channel "      [rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
}
puts $channel "    LAYER M7 ;"
foreach box [lsort -integer -index 0 $m7_rects] {
  puts $channel "      [rect $box]"
}
foreach name [lsort -unique [lmap key [array names cuts] {lindex [split $key ,] 0}]] {
  puts $channel "    LAYER $name ;"
  foreach box [lsort -integer -index 0 [lsort -integer -index 1 [lmap key [array names cuts $name,*] {set cuts($key)}]]] {
    puts $channel "      [rect $box]"
  }
}
puts $channel "  END"
puts $channel "END $level\n\nEND LIBRARY"
close $channel
puts "wrote $lef_out"

# read-back
# The abstract is read into an empty database, as the chip would read it,
# and measured there against the reserved bands of the routed block.
set bands [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  expr {[$box getTechLayer] eq $m7 ? [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
}]
set check [odb::dbDatabase_create]
odb::read_lef $check $platform_dir/lef/asap7_tech_1x_201209.lef
odb::read_lef $check $lef_out
set master [$check findMaster $level]
if {$master eq "NULL"} {
  error "$lef_out holds no macro $level"
}

# area of the union of rectangles, clipped to a window
proc union_area {rects window} {
  lassign $window wx0 wy0 wx1 wy1
  set clipped {}
  foreach box $rects {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set edges [lsort -integer -unique [concat {*}[lmap box $clipped {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -integer -index 0 [lmap box $clipped {
      expr {[lindex $box 0] <= $left && [lindex $box 2] >= $right ? [list [lindex $box 1] [lindex $box 3]] : [continue]}
    }]]
    set covered 0
    set reached ""
    foreach span $spans {
      lassign $span y0 y1
      if {$reached eq "" || $y0 > $reached} {
        incr covered [expr {$y1 - $y0}]
        set reached $y1
      } elseif {$y1 > $reached} {
        incr covered [expr {$y1 - $reached}]
        set reached $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

set outline [list 0 0 [$master getWidth] [$master getHeight]]
set outline_area [expr {double([$master getWidth]) * [$master getHeight]}]
set layer_rects {}
foreach box [$master getObstructions] {
  dict lappend layer_rects [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set failures 0

# layers below M7
for {set routing_level 1} {$routing_level < $top_level} {incr routing_level} {
  set name [[$tech findRoutingLayer $routing_level] getName]
  set share [expr {[dict exists $layer_rects $name] ? [union_area [dict get $layer_rects $name] $outline] / $outline_area : 0}]
  if {$share < 1.0} {
    puts "FAIL $name is closed over [format %.1f [expr {100 * $share}]]% of the outline, not all of it"
    incr failures
  }
}

# M7
set read_rects [expr {[dict exists $layer_rects M7] ? [dict get $layer_rects M7] : {}}]
set m7_share [expr {[union_area $read_rects $outline] / $outline_area}]
set band_closed 0.0
foreach band $bands {
  set band_closed [expr {$band_closed + [union_area $read_rects $band]}]
}
set band_width [tcl::mathop::+ {*}[lmap band $bands {expr {[lindex $band 2] - [lindex $band 0]}}]]
foreach box $read_rects {
  set first [expr {max(0, int(floor(double([lindex $box 0] - $half_width - $track_origin) / $track_step)) + 1)}]
  set last [expr {min($track_count - 1, int(ceil(double([lindex $box 2] + $half_width - $track_origin) / $track_step)) - 1)}]
  for {set track $first} {$track <= $last} {incr track} {
    set closed($track) 1
  }
}
set open_tracks [expr {$track_count - [array size closed]}]
puts [format "M7 obstruction: %d rectangles, %.2f%% of the outline" [llength $read_rects] [expr {100 * $m7_share}]]
puts [format "M7 reserved bands: %d, %.1f um of %.1f um width (%.1f%%), %.3f um2 of them closed" \
  [llength $bands] [um $band_width] [um [$master getWidth]] [expr {100.0 * $band_width / [$master getWidth]}] \
  [expr {$band_closed / 1e6}]]
puts [format "M7 tracks open over the whole height: %d of %d (%.1f%%)" $open_tracks $track_count \
  [expr {100.0 * $open_tracks / $track_count}]]
if {![llength $bands]} {
  puts "FAIL the routed block holds no reserved M7 band"
  incr failures
}
if {$band_closed > 0} {
  puts "FAIL the abstract closes part of the reserved M7 bands"
  incr failures
}

# supply pins
foreach net {VDD VSS} {
  set mterm [$master findMTerm $net]
  set counts {}
  if {$mterm ne "NULL"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr counts [[$box getTechLayer] getName]
      }
    }
  }
  puts "pin $net: [expr {[dict size $counts] ? $counts : "none"}]"
  foreach layer {M8 M9} {
    if {![dict exists $counts $layer]} {
      puts "FAIL $net has no pin shape on $layer"
      incr failures
    }
  }
}

set signal_pins [llength [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]]
puts "signal pins: $signal_pins in the abstract, [llength $ports] ports in the block"
if {$signal_pins != [llength $ports]} {
  puts "FAIL the abstract has $signal_pins signal pins for [llength $ports] ports"
  incr failures
}

if {$failures} {
  puts "ABSTRACT FAIL"
  exit 1
}
puts "ABSTRACT PASS"
