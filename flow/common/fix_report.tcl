# Closing figures of the fix stage, in a session of its own: the SDC picks
# the reference pin of its port delays (at_mean_arrival) on the parasitics
# loaded when it is read, and can't be read twice, so it is read here after
# a fresh extraction of the fix stage's database.
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
open_stage 7_fix
set ::clock_tree_built 1

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_fix.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_fix.spef
}
read_sdc constraints/$level/func.sdc
if {[info procs derate_single_view_partitions] ne ""} {
  derate_single_view_partitions
}

stage_report fix
utl::report [format "fix: closing figures, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]
