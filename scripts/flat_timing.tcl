sta::set_thread_count 4

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set level [setting LEVEL bbfb]
set mode [setting MODE func]
set corner [setting CORNER SS]
set level_out [setting LEVEL_OUT build/signoff/$level]
set lane_out [setting LANE_OUT build/signoff/bbfb_lane]
set report_dir [setting REPORT_DIR build/checks/flat_timing]
set session ${mode}_$corner
file mkdir $report_dir

# clock tree limits at SS, in ps
array set limit {
  core_skew_lane 80
  core_skew_block 100
  core_insertion_lane 350
  core_insertion_port 595
  converter_skew 80
  converter_insertion 350
}
if {[info exists ::env(FLAT_LIMITS)]} {
  source $::env(FLAT_LIMITS)
}

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc stop {message} {
  puts "FAIL $message"
  puts "FLAT TIMING FAIL"
  exit 1
}

proc ps {value} {
  format %.1f $value
}

puts "flat timing of $level, $mode at $corner"
puts "layouts from $level_out[expr {$level eq "bbfb" ? " and $lane_out" : ""}]"

# inputs
set netlists {}
if {$level eq "bbfb"} {
  lappend netlists $lane_out/layout/final.v
}
lappend netlists $level_out/layout/final.v
set level_spef $level_out/parasitics/$corner.spef
set lane_spef $lane_out/parasitics/$corner.spef
set sdc flow/constraints/${level}_$mode.sdc
set effective $level_out/timing/$mode/$corner/effective.sdc
foreach file [concat $netlists $level_spef $sdc $effective [expr {$level eq "bbfb" ? $lane_spef : {}}]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "missing input $file"
  }
}

# libraries
# The clock gate's arc from CLK to GCLK carries a condition on ENA and SE, and
# OpenSTA drops it when SE is held at 1. Every register behind a gate would be
# untimed in shift, so the session reads the sequential cells from a copy
# without that condition.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_dir $report_dir/liberty_$session
file mkdir $liberty_dir
if {[catch {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
      set file $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_${corner}_nldm] $group]
      if {[string match SEQ_* $group]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        set conditions [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
        if {$conditions == 0} {
          error "$file has no conditional clock gate arc to remove"
        }
        set file $liberty_dir/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty $file
    }
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
} message]} {
  stop "libraries: $message"
}

# netlists
if {[catch {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design -no_black_boxes $level
} message]} {
  stop "netlists: $message"
}
set lanes {}
if {$level eq "bbfb"} {
  foreach lane {0 1 2 3} {
    set cells [llength [get_cells -quiet u_lane_$lane/*]]
    if {$cells == 0} {
      stop "u_lane_$lane holds no cells, so the lane netlist is not linked"
    }
    lappend lanes u_lane_$lane
    puts "u_lane_$lane: $cells cells"
  }
}

# The lane's parasitics are read once for each instance.
proc read_parasitics {} {
  global level_spef lane_spef lanes
  read_spef $level_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

# port references
# The specification counts a level's port budgets from the register nearest
# the mean clock arrival among the level's own registers, with the lanes and
# SRAMs left out as macros. That is the register which the level's own
# sign-off took, so the flat session reads it from the constraints that
# sign-off resolved and counts from the same register, in place of the mean
# over every register of the flat netlist.
set references {}
set channel [open $effective]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    close $channel
    stop "$effective: no clock in '$line'"
  }
  set pin ""
  regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
  if {![dict exists $references $clock] || [dict get $references $clock] eq ""} {
    dict set references $clock $pin
  } elseif {$pin ne "" && [dict get $references $clock] ne $pin} {
    close $channel
    stop "$effective: $clock counts from both [dict get $references $clock] and $pin"
  }
}
close $channel

proc level_reference {clock} {
  global references effective
  if {![dict exists $references $clock]} {
    stop "$effective holds no port budget of $clock"
  }
  set pin [dict get $references $clock]
  if {$pin eq ""} {
    return [list -clock $clock]
  }
  set found [get_pins -quiet $pin]
  if {[llength $found] != 1} {
    stop "reference pin $pin of $clock is not in the flat netlist"
  }
  return [list -clock $clock -reference_pin $found]
}

set channel [open $sdc]
set text [read $channel]
close $channel
set calls [regsub -all {\[at_mean_arrival } $text {[level_reference } text]
if {$calls == 0} {
  stop "$sdc sets no port budget against the mean arrival"
}
set flat_sdc $report_dir/${session}_constraints.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
dict for {clock pin} $references {
  puts "port budgets of $clock count from [expr {$pin eq "" ? "its port" : $pin}]"
}

set ::clock_tree_built 1
if {[catch {source $flat_sdc} message]} {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The parasitics are read once, after the constraints and before any arrival
# is asked for. A load set after an arrival has been computed is timed
# wrongly until the parasitics are read again, and two reads with no timing
# update between them made the lanes' cell delays about a quarter too long.
if {[catch read_parasitics message]} {
  stop "parasitics: $message"
}

# Every driver with a load must be annotated. A driver that nothing reads,
# such as an input port left open or an SRAM output bit that the design does
# not use, has no wire and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read report_parasitic_annotation"
}
set missing {}
set unread 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> driver]} continue
  if {![catch {sta::get_port_pin_error port $driver} port]} {
    set pin $port
  } elseif {[llength [set pin [get_pins -quiet $driver]]] != 1} {
    stop "parasitics: unannotated driver $driver is neither a port nor a pin"
  }
  set vertices [$pin vertices]
  if {![llength $vertices]} {
    stop "parasitics: unannotated driver $driver has no timing node"
  }
  set edges [[lindex $vertices 0] out_edge_iterator]
  set loaded [$edges has_next]
  $edges finish
  if {!$loaded} {
    incr unread
    continue
  }
  lappend missing $driver
}
puts "parasitics: $unannotated unannotated drivers ($unread of them read by nothing), $partial partially annotated, [llength $missing] with loads"
if {[llength $missing] || $partial > 0} {
  fail "[llength $missing] drivers with loads and $partial partially annotated drivers lack parasitics (first: [lrange $missing 0 4])"
}

# Each register, SRAM and clock gate must see a clock.
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "register clock pins: [llength [all_registers -clock_pins]], [llength $unclocked] without a clock"
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins see no clock (first: [lrange $unclocked 0 4])"
}

# slack
set rows {}
foreach {side check} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  set verdict [expr {$violators == 0 && $worst >= 0 ? "pass" : "fail"}]
  puts [format "%s: worst slack %s ps, total negative slack %s ps, %d violating endpoints" \
    $check [ps $worst] [ps $total] $violators]
  if {$verdict eq "fail"} {
    fail "$check in $mode at $corner: worst slack [ps $worst] ps, $violators violating endpoints"
  }
  lappend rows [join [list $mode $corner $check [ps $worst] [ps $total] $violators $verdict] ,]
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $report_dir/${session}_$check.rpt
}

# Transitions against the Liberty limits across the level boundary: a lane's
# view carries no limit on its inputs, so only the flat netlist shows a lane
# input cell driven over its limit by the top's wire.
set slew_violators [sta::max_slew_violation_count]
report_check_types -max_slew -violators -digits 1 > $report_dir/${session}_max_transition.rpt
set slew_worst [sta::max_slew_check_slack]
puts [format "max transition: worst slack %s ps, %d pins over their limit" [ps $slew_worst] $slew_violators]
set verdict [expr {$slew_violators == 0 ? "pass" : "fail"}]
if {$verdict eq "fail"} {
  fail "max transition in $mode at $corner: $slew_violators pins over their limit, worst slack [ps $slew_worst] ps"
}
lappend rows [join [list $mode $corner max_transition [ps $slew_worst] "" $slew_violators $verdict] ,]

set channel [open $report_dir/slack_$session.csv w]
puts $channel [join $rows \n]
close $channel

# The arrival in ps of a clock's rising source edge at a pin, latest of all
# paths, with the SDC's derates; empty where the clock does not reach.
proc rise_arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
  }
  return $latest
}

# The arrival of a clock at a port, or at the cell or port that drives a
# lane pin. A lane pin is hierarchical and has no timing node of its own, so
# the top's wire to the pin is counted into the lane's insertion.
proc pin_arrival {name clock} {
  if {[llength [get_ports -quiet $name]]} {
    return [rise_arrival [sta::get_port_pin_error port $name] $clock]
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output" && [llength [$pin vertices]]} {
      lappend drivers $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [sta::get_port_pin_error port [get_full_name $port]]
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  return [rise_arrival [lindex $drivers 0] $clock]
}

# clock trees, in the functional mode at SS
if {$mode eq "func" && $corner eq "SS"} {
  # sinks by kind and level
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    set name [get_full_name $pin]
    set kind [expr {[string match fakeram* $cell] ? "sram" : [string match ICG* $cell] ? "gate" : "register"}]
    set group [expr {[regexp {^(u_lane_\d+)/} $name -> lane] ? $lane : ($level eq "bbfb" ? "top" : $level)}]
    lappend sinks [list $pin $group $kind]
  }

  set figures {}
  proc figure {name clock group arrivals value limit_key} {
    global limit figures
    set count [llength $arrivals]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    if {$limit_key eq ""} {
      set bound ""
      set verdict info
    } else {
      set bound $limit($limit_key)
      set verdict [expr {$value <= $bound ? "pass" : "fail"}]
    }
    lappend figures [join [list $name $clock $group $count [ps $least] [ps $most] [ps $mean] [ps $value] $bound $verdict] ,]
    puts [format "%-20s %-10s %-9s %6d sinks, %7s to %7s ps, mean %7s ps: %7s ps (limit %s)" \
      $name $clock $group $count [ps $least] [ps $most] [ps $mean] [ps $value] [expr {$bound eq "" ? "none" : $bound}]]
    if {$verdict eq "fail"} {
      fail "$name of $clock at $group is [ps $value] ps, over $bound ps"
    }
  }

  # arrivals of one clock by group and kind; a register that a clock reaches
  # but that has no arrival of its rising edge is an error
  proc arrivals {clock} {
    global sinks
    set found {}
    foreach sink $sinks {
      lassign $sink pin group kind
      if {[lsearch -exact [lmap one [get_property $pin clocks] {get_name $one}] $clock] < 0} continue
      set arrival [rise_arrival $pin $clock]
      if {$arrival eq ""} {
        fail "$clock reaches [get_full_name $pin] without a rising edge"
        continue
      }
      dict lappend found $kind,$group $arrival
      dict lappend found $kind,block $arrival
    }
    return $found
  }

  # The lane pin is hierarchical and has no timing node, so its arrival is
  # put between the top's driver and the lane's first clock cell by the
  # Elmore delays of the two parasitic networks joined at the pin.
  set pin_split {}
  if {$level eq "bbfb"} {
    set split_csv $report_dir/clock_pin_split_$corner.csv
    if {[catch {exec python3 scripts/clock_pin_split.py --top-spef $level_spef --lane-spef $lane_spef \
                  --clock core_clk $split_csv} message]} {
      stop "clock pin split: $message"
    }
    set channel [open $split_csv]
    set rows [lrange [split [string trim [read $channel]] \n] 1 end]
    close $channel
    foreach row $rows {
      set fields [split $row ,]
      if {[llength $fields] != 10 || [dict exists $pin_split [lindex $fields 0]]} {
        stop "clock pin split: cannot use '$row' of $split_csv"
      }
      dict set pin_split [lindex $fields 0] [list [lindex $fields 6] [lindex $fields 9]]
    }
  }

  # core_clk
  set core [arrivals core_clk]
  if {![dict exists $core register,block]} {
    fail "core_clk reaches no register"
  } else {
    set port [pin_arrival core_clk core_clk]
    if {$port eq ""} {
      fail "no arrival of core_clk at its port"
      set port 0
    }
    puts "core_clk at the port core_clk: [ps $port] ps"
    set groups [expr {$level eq "bbfb" ? [concat top $lanes] : $level}]
    foreach group $groups {
      if {![dict exists $core register,$group]} {
        fail "core_clk reaches no register of $group"
        continue
      }
      set times [dict get $core register,$group]
      if {$group eq "top"} {
        figure spread core_clk $group $times [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] ""
        continue
      }
      figure skew core_clk $group $times [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] core_skew_lane
      set start $port
      if {$level eq "bbfb"} {
        set driven [pin_arrival $group/core_clk core_clk]
        if {$driven eq "" || ![dict exists $pin_split $group]} {
          fail "no arrival of core_clk at the driver of $group/core_clk"
          continue
        }
        lassign [dict get $pin_split $group] load fraction
        set first [rise_arrival [get_pins $load] core_clk]
        if {$first eq ""} {
          fail "no arrival of core_clk at $load"
          continue
        }
        set wire [expr {$fraction * ($first - $driven)}]
        set start [expr {$driven + $wire}]
        puts "core_clk at $group/core_clk: [ps $start] ps, [ps $wire] ps after the top's driver, [ps [expr {$first - $start}]] ps before $load"
        lappend figures [join [list pin_wire core_clk $group 1 [ps $driven] [ps $start] [ps $start] [ps $wire] "" info] ,]
      }
      figure insertion_from_pin core_clk $group $times [expr {[tcl::mathfunc::max {*}$times] - $start}] core_insertion_lane
    }
    if {$level eq "bbfb"} {
      set times [dict get $core register,block]
      figure skew core_clk block $times [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] core_skew_block
      figure insertion_from_port core_clk block $times [expr {[tcl::mathfunc::max {*}$times] - $port}] core_insertion_port
    }
    foreach group [expr {$level eq "bbfb" ? [concat $groups block] : $groups}] {
      if {[dict exists $core sram,$group]} {
        set times [dict get $core sram,$group]
        figure sram_spread core_clk $group $times [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] ""
      }
    }
  }

  # converter clocks, port to registers
  set converters [expr {$level eq "bbfb" ? [concat {*}[lmap lane {0 1 2 3} {list adc_clk_$lane dac_clk_$lane}]] : {adc_clk dac_clk}}]
  foreach clock $converters {
    set found [arrivals $clock]
    if {![dict exists $found register,block]} {
      fail "$clock reaches no register"
      continue
    }
    set times [dict get $found register,block]
    set port [pin_arrival $clock $clock]
    if {$port eq ""} {
      fail "no arrival of $clock at its port"
      continue
    }
    puts "$clock at the port $clock: [ps $port] ps"
    set group [expr {$level eq "bbfb" ? "u_lane_[string index $clock end]" : $level}]
    figure skew $clock $group $times [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] converter_skew
    figure insertion_from_port $clock $group $times [expr {[tcl::mathfunc::max {*}$times] - $port}] converter_insertion
  }

  set channel [open $report_dir/clocks.csv w]
  puts $channel "figure,clock,group,sinks,min_ps,max_ps,mean_ps,value_ps,limit_ps,verdict"
  puts $channel [join $figures \n]
  close $channel
}

if {[llength $failures]} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
