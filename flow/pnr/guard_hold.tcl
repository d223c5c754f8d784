# Holds the nets listed by flow/pnr/func_guard.tcl don't-touch for a
# shift-mode hold repair, and frees them afterwards. Nets already held
# stay as they were. guard_on gives the nets it held and the names of the
# listed nets that the database no longer has.

proc guard_on {file} {
  set block [ord::get_db_block]
  if {![file exists $file]} {
    error "guard: no list $file"
  }
  set channel [open $file]
  set held {}
  set missing {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend missing $name
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  close $channel
  # A slew repair earlier in the session splits some of the listed nets;
  # their new pieces go unheld. A list that names none of the database's
  # nets is another database's.
  if {[llength $missing] > 0 && [llength $held] == 0} {
    error "guard: none of the nets of $file is in the database"
  }
  return [list $held $missing]
}

proc guard_off {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}
