# Netlist and estimated SPEF of a level that is only placed, as a stand-in
# for its routed views. Every corner gets the same wires, because ASAP7 has
# one set of extraction rules.
source flow/common/platform.tcl
set stage $::env(CHECK_STAGE)
set views $::env(CHECK_STANDIN)
file mkdir $views
open_stage $stage

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $views/$level.v

estimate_parasitics -placement -spef_file $views/${level}_slow.spef
foreach corner {fast typical} {
  file copy -force $views/${level}_slow.spef $views/${level}_$corner.spef
}
