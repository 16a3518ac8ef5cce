# Hand-off views of the routed level at one corner (CORNERS holds exactly
# one): parasitics, a Liberty timing model and the final timing. The slow
# session also writes the abstract, the netlist and the SDC.
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
if {[llength $corners] != 1} {
  error "views: one corner a session, not $corners"
}
set corner [lindex $corners 0]
# The finish stage's database into views/, which the next level up is
# built on; with FINAL_STAGE and VIEWS_DIR, the fix stage's database into
# final_views/, which sign-off and the project's checks read
open_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]
set views $build_dir/[expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
set reports $build_dir/reports
file mkdir $views $reports

# Parasitics
# ASAP7 has one set of extraction rules, so every corner takes the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# Timing model
# The SDC is read without its port drivers, which write_timing_model would
# count into every arc.
set ::clock_tree_built 1
set ::timing_model 1
read_sdc constraints/$level/func.sdc
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# Final timing, with the drivers
set ::timing_model 0
read_sdc constraints/$level/func.sdc
stage_report final_$corner

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $views/$level.v
  write_sdc -no_timestamp $views/$level.sdc
}
