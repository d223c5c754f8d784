source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl
source flow/settings/${level}_eco.tcl
if {[file exists flow/settings/${level}_trim.tcl]} {
  source flow/settings/${level}_trim.tcl
}

# The nets that a shift-mode hold repair on the routed database may not
# buffer, because the functional mode needs their speed.
#
# A shift session times the top against scan_clk alone, so its hold repair
# sees 3 ns of setup slack on every wire and puts its delay wherever the
# hold path is shortest. On the fourth-pass top the trim's shift session put
# three hold buffers on est_ready, ahead of the branch to the estimate
# queue's counters, and took the functional setup at SS from +16.0 to
# -30.2 ps (runs/fourth-pass.rst). This session reads the functional
# constraints on the session's source database at SS and writes, one a
# line, every signal net whose worst setup slack there is under the
# settings' eco_guard_setup_slack (ps). The shift sessions hold those nets
# don't-touch while they repair hold, so that their delay goes onto the
# branches that the functional mode does not need, or stays a listed miss.
#
# GUARD_SOURCE and GUARD_SPEF name the stage's database and parasitics,
# GUARD_OUT the list. A level whose settings do not ask for it writes an
# empty list.

set source $::env(GUARD_SOURCE)
set spef $::env(GUARD_SPEF)
set reports $build_dir/reports
file mkdir $reports
set out_file $reports/$::env(GUARD_OUT).txt

if {![info exists eco_guard_setup_slack]} {
  set channel [open $out_file w]
  close $channel
  exit
}

read_db $build_dir/$source.odb
set block [ord::get_db_block]
define_corners SS
rename read_liberty read_liberty_scene
proc read_liberty {file} "read_liberty_scene -corner SS \$file"
read_libraries SS
set ::clock_tree_built 1
read_sdc $constraints_dir/${level}_func.sdc
read_spef -corner SS $build_dir/$spef.spef

set worst [worst_slack -max]
set nets {}
set drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  # The driver's slack; for a net driven by a port, the worst of its loads'
  # (the timer gives an unconstrained port 0 rather than none).
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pins [list [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      break
    }
  }
  if {$pins eq {}} {
    foreach iterm [$net getITerms] {
      lappend pins [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set slack ""
  foreach pin $pins {
    if {$pin eq ""} continue
    set value [get_property $pin slack_max]
    # A pin that reaches no constrained endpoint reads as unconstrained.
    if {[string is double -strict $value] && ($slack eq "" || $value < $slack)} {
      set slack $value
    }
  }
  if {$pins eq {}} continue
  incr drivers
  if {$slack eq ""} continue
  if {$slack < $eco_guard_setup_slack} {
    lappend nets [list [$net getName] $slack]
  }
}
if {$drivers == 0} {
  error "func_guard: no driven signal net in $source"
}

set channel [open $out_file w]
puts $channel "# func_guard.tcl on $source and $spef.spef: functional setup at SS, worst [format %.1f $worst] ps"
puts $channel "# $drivers driven signal nets, [llength $nets] under $eco_guard_setup_slack ps"
foreach item [lsort -real -index 1 $nets] {
  puts $channel [format "%s %.1f" {*}$item]
}
close $channel
puts "func_guard: [llength $nets] of $drivers nets under $eco_guard_setup_slack ps, worst [format %.1f $worst] ps"
