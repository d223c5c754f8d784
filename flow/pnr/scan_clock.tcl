# The top's shift clock to the lanes.
#
# In shift mode the top's own registers take scan_clk through the top's clock
# mux and the core_clk tree, which is balanced against the lanes' functional
# clock, while each lane takes scan_clk at its own pin and adds its internal
# tree. Buffered as a data net, the lanes' scan_clk pins were reached from 78
# to 429 ps at SS on the first routed top (0.41 ns of slew at lanes 0 and 1),
# and the ports into the lanes missed hold by up to 203 ps in shift.
#
# This script replaces the buffers between the scan_clk port and the four
# lane pins by a small H-tree of strong buffers: a root at the port, and
# chains of repeaters to a trunk point above the middle of the lanes, to a
# point above each pair of lanes, and to each lane pin. Its nets are clock
# nets, routed on the clock layers, and it is marked don't-touch so that
# later repair leaves it alone. The arrivals that it gives are written to
# the stage summary against the mean of the top's registers; since the lanes
# cannot be reached early enough, delay cells ahead of the top's clock muxes
# then move the top's registers in shift onto the lanes'. The timer must see
# the clock through the clock gates, so the shift enable is left free while
# it is measured.

# The late arrival at SS of a rising scan_clk edge at a pin, or nothing where the
# pin takes only the falling edge.
proc scan_clock_arrival {pin} {
  # the SS scene where the session has several, else its only one
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene SS $pin}]
  if {$failed} {
    set failed [catch {report_arrival $pin} message]
  }
  set text [sta::redirect_string_end]
  if {$failed} {
    error "scan clock: report_arrival failed at [get_full_name $pin]: $message"
  }
  if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  if {[regexp {\(scan_clk v\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $text]} {
    return {}
  }
  error "no scan_clk arrival at [get_full_name $pin]: $text"
}

# One buffer of the tree, placed and don't-touch, with a clock net on its output.
proc scan_clock_buffer {net master x y} {
  set block [ord::get_db_block]
  set number [llength $::scan_clock_made]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_clk_lanes_buffer_$number]
  set out [odb::dbNet_create $block scan_clk_lanes_$number]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $out setSigType CLOCK
  lappend ::scan_clock_made $inst
  return $out
}

# Repeaters along a path of points (dbu), evenly spaced, at most
# scan_clock_step um apart, the last on the path's end. Returns the last net.
proc scan_clock_chain {net args} {
  set length 0
  foreach a [lrange $args 0 end-1] b [lrange $args 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / double([dbu $::scan_clock_step]))))}]
  for {set k 1} {$k <= $count} {incr k} {
    set at [expr {$length * $k / double($count)}]
    foreach a [lrange $args 0 end-1] b [lrange $args 1 end] {
      set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$at <= $leg || $b eq [lindex $args end]} {
        set f [expr {$leg > 0 ? min(1.0, $at / double($leg)) : 1.0}]
        set x [expr {[lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0])}]
        set y [expr {[lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1])}]
        break
      }
      set at [expr {$at - $leg}]
    }
    set net [scan_clock_buffer $net [lindex $::clock_buffers 0] $x $y]
  }
  return $net
}

if {![info exists scan_clock_step]} {
  set scan_clock_step 45.0
}
if {![info exists scan_clock_delay_cell]} {
  set scan_clock_delay_cell HB2xp67_ASAP7_75t_L
}
if {![info exists scan_clock_delay_rounds]} {
  set scan_clock_delay_rounds 8
}

proc scan_clock_lanes {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_clk] getNet]
  set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "bbfb_lane" ? $inst : [continue]}}]]
  if {[llength $lanes] != 4} {
    error "scan clock: [llength $lanes] lanes found, 4 expected"
  }

  # the buffers that the scan_clk port reaches through buffers alone
  set cone {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        dict set cone [$inst getName] $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }

  # The lane pins leave their old nets, and buffers of the cone that are left
  # without a load are removed.
  set pins {}
  foreach lane $lanes {
    set iterm [$lane findITerm scan_clk]
    set box [$iterm getBBox]
    lappend pins [list [$lane getName]/scan_clk [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $iterm disconnect
  }
  set removed 0
  set again 1
  while {$again} {
    set again 0
    dict for {name inst} $cone {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      dict unset cone $name
      incr removed
      set again 1
      break
    }
  }

  # The root stands beside the port. A chain of repeaters runs from it to a
  # trunk point above the middle of the four lane pins, then to a point
  # above the middle of each pair, then to each pin: the legs of each level
  # are of equal length. Repeaters stand at most scan_clock_step um apart.
  set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
  set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set die [$block getDieArea]
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  set ry [expr {max(min($py, [$die yMax] - $margin), [$die yMin] + $margin)}]
  set above [expr {[lindex $pins 0 2] + 3 * [$block getDbUnitsPerMicron]}]
  set xs [lmap pin $pins {lindex $pin 1}]
  set tx [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
  set wx [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set ex [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]

  set ::scan_clock_made {}
  set root [scan_clock_buffer $port_net $::clock_root_buffer $px $ry]
  set trunk [scan_clock_chain $root [list $px $ry] [list $px $above] [list $tx $above]]
  set west [scan_clock_chain $trunk [list $tx $above] [list $wx $above]]
  set east [scan_clock_chain $trunk [list $tx $above] [list $ex $above]]
  foreach lane $lanes x $xs pair [list $west $west $east $east] pair_x [list $wx $wx $ex $ex] {
    set leaf [scan_clock_chain $pair [list $pair_x $above] [list $x $above]]
    [$lane findITerm scan_clk] connect $leaf
  }
  set made $::scan_clock_made
  foreach inst $made {
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
  return [list $removed $made]
}

# The arrivals at the lane pins, and the arrival at which the lanes'
# registers would sit on the mean of the top's registers: that mean less the
# middle of the lane model's clock tree path at this corner.
proc scan_clock_report {channel} {
  set lanes [get_pins u_lane_*/scan_clk]
  set lane_arrivals [lmap pin $lanes {scan_clock_arrival $pin}]
  set sum 0.0
  set count 0
  set falling 0
  foreach pin [all_registers -clock_pins] {
    if {[string match u_lane_* [get_full_name $pin]]} continue
    set arrival [scan_clock_arrival $pin]
    if {$arrival eq ""} {
      incr falling
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set top_mean [expr {$sum / $count}]
  set lane_path [scan_clock_lane_path]
  set lane_sum 0.0
  foreach arrival $lane_arrivals {
    set lane_sum [expr {$lane_sum + $arrival}]
  }
  set lane_mean [expr {$lane_sum / [llength $lane_arrivals]}]
  set late [expr {$lane_mean + $lane_path - $top_mean}]
  puts $channel [format "scan clock: lane pins %s ps, top registers mean %.1f ps over %d (%d on the falling edge), lane tree path %.1f ps, lane registers %.1f ps after the top's" \
    [join [lmap a $lane_arrivals {format %.1f $a}] " "] $top_mean $count $falling $lane_path $late]
  return $late
}

# The lane pins stand too far from the scan_clk port to be reached early
# enough, so the top's own registers take the balance: delay cells go in
# front of the scan_clk inputs of the top's clock muxes, which only shift
# mode selects, one at a time until the lanes' registers are less than
# 15 ps behind the top's.
proc scan_clock_delay_top {late channel} {
  set block [ord::get_db_block]
  # the loads that the scan_clk port reaches through buffers, other than
  # the lane tree
  set loads {}
  set nets [list [[$block findBTerm scan_clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match scan_clk_lanes_* [$inst getName]]} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set names [lmap iterm $loads {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  puts $channel "scan clock: the top's scan_clk loads are $names"
  foreach iterm $loads {
    if {![string match *clock_mux* [[$iterm getInst] getName]]} {
      error "scan clock: scan_clk reaches [[$iterm getInst] getName], not a clock mux"
    }
  }
  set master [[ord::get_db] findMaster $::scan_clock_delay_cell]
  set added 0
  set made {}
  for {set round 0} {$late >= 15.0 && $round < $::scan_clock_delay_rounds} {incr round} {
    foreach iterm $loads {
      set inst [$iterm getInst]
      set net [$iterm getNet]
      set name scan_clk_mux_delay_$added
      set delay [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $out
      $iterm connect $out
      lassign [$inst getLocation] x y
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
      $out setSigType CLOCK
      lappend made $out
      incr added
    }
    estimate_parasitics -placement
    set late [scan_clock_report $channel]
  }
  foreach net $made {
    $net setDoNotTouch 1
  }
  puts $channel "scan clock: $added delay cells ahead of the clock muxes"
  return $late
}

# middle of the lane model's min and max clock tree paths of scan_clk at SS
proc scan_clock_lane_path {} {
  global lane_dir
  set channel [open $lane_dir/bbfb_lane_ss.lib]
  set text [read $channel]
  close $channel
  set values {}
  set start [string first {pin("scan_clk")} $text]
  if {$start < 0} { set start [string first {pin(scan_clk)} $text] }
  if {$start < 0} { error "scan clock: no scan_clk pin in the lane's SS view" }
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text $start]
    if {$at < 0} { error "scan clock: no $kind of scan_clk in the lane's SS view" }
    if {![regexp -start $at {values\("([-0-9.]+)"\)} $text -> value]} {
      error "scan clock: $kind of scan_clk unread"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
