# Holds the nets listed by flow/pnr/func_guard.tcl don't-touch for a
# shift-mode hold repair, and frees them afterwards. Nets already held
# stay as they were.

proc guard_on {file} {
  set block [ord::get_db_block]
  if {![file exists $file]} {
    error "guard: no list $file"
  }
  set channel [open $file]
  set held {}
  set missing 0
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set name [lindex $line 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  close $channel
  if {$missing > 0} {
    error "guard: $missing nets of $file are not in the database"
  }
  return $held
}

proc guard_off {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}
