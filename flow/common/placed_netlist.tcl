# Netlist of the placed level, scan chains stitched, for the scan shift
# simulation before routing
source flow/common/platform.tcl
open_stage place
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
file mkdir $build_dir/placed_netlist
write_verilog -remove_cells $physical_only $build_dir/placed_netlist/$level.v
