source flow/pnr/setup.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Without a corner the session writes the abstract. The whole outline is blocked up to the
# level's top routing layer, so the level above routes over it only on the layers above.
if {![info exists ::env(CORNER)]} {
  set die [$block getDieArea]
  set top_layer [string range $max_routing_layer 1 end]
  for {set number 1} {$number <= $top_layer} {incr number} {
    set layer M$number
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
  exit
}

# timing view of one corner, with both modes and without driving cells
set corner $::env(CORNER)
set name ${level}_[string tolower $corner]
read_libraries $corner
set ::writing_views 1
# Once the tree is built its latency belongs in every arc. Ideal, the views
# left the lane's 205 to 249 ps of insertion out of its clock-to-output and
# constraint arcs, while the top's tree was balanced to it.
set ::clock_tree_built [expr {[scan $stage %d] >= 6}]
read_sdc $constraints_dir/${level}_views.sdc
source $platform_dir/setRC.tcl
if {[scan $stage %d] >= 7} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/${name}.spef
  read_spef $build_dir/${name}.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name -cell_name $level $build_dir/$name.lib

# Before the lane has a clock tree, the model would carry the unbuffered clock net (several ns)
# as its clock tree path. Those arcs are set to 0, so that the top sees ideal clocks on both
# sides of the boundary until both trees are built.
if {[scan $stage %d] < 6} {
  set channel [open $build_dir/$name.lib]
  set text [read $channel]
  close $channel
  set arc {(clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  regsub -all $arc $text {\10\20} text
  set channel [open $build_dir/$name.lib w]
  puts -nonewline $channel $text
  close $channel
}

# The model leaves the inputs without a transition limit, so the level above
# would drive them over long wires with any slew. Each data input gets the
# kit's limit, so that the top repairs its wires to the lane's pins.
set limit_ps 320
set channel [open $build_dir/$name.lib]
set lines [split [read $channel] "\n"]
close $channel
regexp {time_unit\s*:\s*"?1(ps|ns)"?} [join $lines "\n"] -> unit
set limit [expr {$unit eq "ns" ? $limit_ps / 1000.0 : $limit_ps}]
set clock_pins {}
set group ""
foreach line $lines {
  regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group
  if {[regexp {^\s*clock\s*:\s*true\s*;} $line]} {
    lappend clock_pins $group
  }
}
set group ""
set text {}
set limited 0
foreach line $lines {
  lappend text $line
  if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group]} continue
  if {[regexp {^\s*direction\s*:\s*input\s*;} $line] && $group ni $clock_pins} {
    regexp {^\s*} $line indent
    lappend text "${indent}max_transition : $limit;"
    incr limited
  }
}
set channel [open $build_dir/$name.lib w]
puts -nonewline $channel [join $text "\n"]
close $channel
puts "$name: transition limit of $limit_ps ps on $limited input groups"
if {$limited == 0} {
  error "no input pin found in $build_dir/$name.lib"
}
