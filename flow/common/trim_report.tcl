# Closing figures of the trim stage, in a session of its own, as the fix
# stage's (flow/common/fix_report.tcl): a fresh extraction of 8_trim.odb,
# written as 8_trim.spef, the func SDC read after it, and the stage report
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
open_stage 8_trim
set ::clock_tree_built 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_trim.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/8_trim.spef
}
read_sdc constraints/$level/func.sdc
if {[info procs derate_single_view_partitions] ne ""} {
  derate_single_view_partitions
}

stage_report trim
utl::report [format "trim: closing figures, corners %s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $corners [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]
report_check_types -max_slew -violators
