source flow/pnr/setup.tcl
source flow/settings/${level}_route.tcl

read_db $build_dir/7_grid.odb

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $build_dir/8_final.odb

# The GDS is streamed from the DEF by KLayout, and the netlist leaves out the
# cells that carry no logic.
write_def $build_dir/8_final.def
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict set physical_only [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_only] $build_dir/8_final.v
