proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "no $name given"
  }
  return $default
}

proc stop {message} {
  puts "FAIL $message"
  puts "READBACK FAIL"
  exit 1
}

proc require {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    stop "missing input $path"
  }
  return $path
}

set side [setting SIDE]
set mode [setting MODE]
set corner [setting CORNER]
set sdc [require [setting SDC]]
set slack_out [setting SLACK_OUT]
set work [file dirname $slack_out]
file mkdir $work
puts "hand-off read-back, $side side, $mode at $corner"

# kit libraries
# The clock gate's arc from CLK to GCLK carries a condition on ENA and SE,
# which OpenSTA drops when SE is held at 1 in shift. The flat side reads the
# sequential cells from a copy without that condition, as the flat timing
# script does. The views side holds no kit register, so it reads the kit as
# it is.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_copy $work/liberty_${side}_${mode}_$corner
if {[catch {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
      set file [require $lib_dir/asap7sc7p5t_[string map [list % ${flavour}_${corner}_nldm] $group]]
      if {$side eq "flat" && [string match SEQ_* $group]} {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {[regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text] == 0} {
          error "$file has no conditional clock gate arc to remove"
        }
        file mkdir $liberty_copy
        set file $liberty_copy/[file tail $file]
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty $file
    }
  }
  read_liberty [require $lib_dir/fakeram7_64x256.lib]
  read_liberty [require $lib_dir/fakeram7_128x64.lib]
} message]} {
  stop "libraries: $message"
}

if {$side eq "flat"} {
  # routed netlists of both levels, the lane's parasitics once for each copy
  set top_spef [require [setting TOP_SPEF]]
  set lane_spef [require [setting LANE_SPEF]]
  if {[catch {
    read_verilog [require [setting LANE_NETLIST]]
    read_verilog [require [setting TOP_NETLIST]]
    link_design -no_black_boxes bbfb
  } message]} {
    stop "netlists: $message"
  }
  set lanes {}
  foreach lane {0 1 2 3} {
    if {![llength [get_cells -quiet u_lane_$lane/*]]} {
      stop "u_lane_$lane holds no cells, so the lane netlist is not linked"
    }
    lappend lanes u_lane_$lane
  }
  if {[catch {
    read_spef $top_spef
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
  } message]} {
    stop "parasitics: $message"
  }
} else {
  # views as the chip reads them, with the block placed in a die of its own
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set block_lef [require [setting BLOCK_LEF]]
  set block_liberty [require [setting BLOCK_LIBERTY]]
  if {[catch {
    read_lef [require $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach suffix {R L SL} {
      read_lef [require $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef]
    }
    read_lef [require $platform_dir/lef/fakeram7_64x256.lef]
    read_lef [require $platform_dir/lef/fakeram7_128x64.lef]
    read_lef $block_lef
    read_liberty $block_liberty
    read_verilog [require [setting WRAPPER]]
    link_design bbfb_wrapper
  } message]} {
    stop "views: $message"
  }

  # The die leaves 40 um on each side of the block.
  set master [[ord::get_db] findMaster bbfb]
  if {$master eq "NULL"} {
    stop "$block_lef holds no macro bbfb"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 80}] [expr {$height + 80}]] \
    -core_area [list 40 40 [expr {$width + 40}] [expr {$height + 40}]]
  set instance [[ord::get_db_block] findInst u_bbfb]
  $instance setOrigin [ord::microns_to_dbu 40] [ord::microns_to_dbu 40]
  $instance setPlacementStatus FIRM
  puts [format "u_bbfb placed at (40, 40) in a die of %.3f by %.3f um" [expr {$width + 80}] [expr {$height + 80}]]

  # Every signal pin of the abstract must be a port of the timing view, and
  # the other way round. The timing view also lists the supplies as inputs.
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [string map {\\ ""} [$mterm getName]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies $name
    } else {
      lappend lef_pins $name
    }
  }
  set lef_pins [lsort $lef_pins]
  set liberty_pins [lsort [lmap pin [get_pins u_bbfb/*] {
    set name [string range [get_full_name $pin] 7 end]
    expr {$name in $supplies ? [continue] : $name}
  }]]
  if {$lef_pins ne $liberty_pins} {
    set only_lef [lmap name $lef_pins {expr {$name in $liberty_pins ? [continue] : $name}}]
    set only_liberty [lmap name $liberty_pins {expr {$name in $lef_pins ? [continue] : $name}}]
    stop "pins differ between abstract and timing view (abstract only: [lrange $only_lef 0 4], timing view only: [lrange $only_liberty 0 4])"
  }
  puts "abstract and timing view agree on [llength $lef_pins] pins"
}

# constraints
if {[catch {read_sdc $sdc} message]} {
  stop "$sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {![llength [all_clocks]]} {
  stop "$sdc defines no clock"
}

set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]

if {$side eq "flat"} {
  # Every driver with a load must carry parasitics. A driver that nothing
  # reads, such as an SRAM output bit that the design leaves open, has none.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "cannot read report_parasitic_annotation"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> driver]} continue
    if {[catch {sta::get_port_pin_error port $driver} pin] && [llength [set pin [get_pins -quiet $driver]]] != 1} {
      stop "unannotated driver $driver is neither a port nor a pin"
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if {[$edges has_next]} {
      lappend loaded $driver
    }
    $edges finish
  }
  puts "parasitics: $unannotated unannotated drivers, [llength $loaded] of them with loads, $partial partially annotated"
  if {[llength $loaded] || $partial > 0} {
    stop "drivers lack parasitics (first: [lrange $loaded 0 4])"
  }

  # The port budgets of the hand-off constraints count from the clock at a
  # register inside the block. Its latency at this corner is written out for
  # the views side, which cannot see that register.
  set channel [open $sdc]
  set pairs [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]]
  close $channel
  set references {}
  foreach {match clock name} $pairs {
    dict set references $name $clock
  }
  set rows {}
  dict for {name clock} $references {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      stop "reference pin $name is not in the flat netlist"
    }
    set vertex [lindex [$pin vertices] 0]
    foreach min_max {min max} {
      set latency($min_max) ""
      set paths [$vertex path_iterator rise $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source] || $source ne $clock} continue
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latency($min_max) eq "" || ($min_max eq "max" ? $arrival > $latency($min_max) : $arrival < $latency($min_max))} {
          set latency($min_max) $arrival
        }
      }
      $paths finish
      if {$latency($min_max) eq ""} {
        stop "no rising edge of $clock arrives at the reference pin $name"
      }
    }
    puts [format "reference %s (%s): early %.1f ps, late %.1f ps" $name $clock $latency(min) $latency(max)]
    lappend rows [format "%s,%s,%.3f,%.3f" $name $clock $latency(min) $latency(max)]
  }
  set channel [open [setting REFERENCE_OUT] w]
  puts $channel "pin,clock,early_ps,late_ps"
  if {[llength $rows]} {
    puts $channel [join $rows \n]
  }
  close $channel
}

# port slacks
# A port's slack is the worst of every path that starts or ends at it. Clock
# ports have none, and neither have ports whose paths carry no clock and no
# path delay, such as those held by case analysis. The timer leaves such
# paths with a slack of zero rather than infinite, so they are skipped by tag.
proc port_slack {port min_max} {
  set worst ""
  foreach vertex [[sta::get_port_pin_error port [get_full_name $port]] vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\munclocked\M} [$path tag]] && ![regexp {\mPathDelay\M} [$path tag]]} continue
        set slack [expr {[$path slack] * 1e12}]
        if {abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      $paths finish
    }
  }
  return $worst
}

sta::find_requireds
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
set counted 0
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set direction [get_property $port direction]
  foreach {check min_max} {setup max hold min} {
    set slack [port_slack $port $min_max]
    if {$slack eq ""} continue
    lappend rows [format "%s,%s,%s,%.3f" $name $direction $check $slack]
    incr counted
  }
}
if {!$counted} {
  stop "no port has a constrained path"
}
set channel [open $slack_out w]
puts $channel "port,direction,check,slack_ps"
puts $channel [join $rows \n]
close $channel
puts "port slacks: $counted figures in $slack_out"
puts [format "worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
puts "READBACK DONE"
