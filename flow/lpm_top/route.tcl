# lpm_top global route with timing repair on its parasitics, then detailed
# route
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/lpm_top/backend_legalize.tcl
open_stage cts
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$level/func.sdc
derate_single_view_partitions
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Global route
source flow/common/backend_global_route.tcl
# All horizontal traffic to the far banks shares the channel above them, so
# the stock quarter of each layer kept back left the router 50 rounds of
# overflow repair. The top keeps back a tenth.
set_global_routing_layer_adjustment $signal_layers 0.10
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report route_global

# The router writes its congestion report only where gcells overflow.
set summary [open $reports/route_summary.txt w]
puts $summary "global route overflow: [report_markers $reports/route_congestion.rpt] congested gcells"
close $summary

# Repair on global-route parasitics
# The global route's parasitics are written out and read back as fixed
# ones, with new nets estimated from placement, and every repair runs on
# them inside one incremental route. With the global router as the source,
# each repair rerouted its own nets: the hold repair spent over 20 minutes
# in it after 800 buffers, and repair_design stopped when the rerouting met
# a buffer that the detailed placer could not place (DPL-0036 on four
# buffers over a partition). Hold buffers are SLVT only, as at the tree.
# The fast corner's hold reads up to 6 ps worse once extracted than on
# these parasitics, and the top reads a block's hold a few ps worse again,
# hence the 10 ps margin.
set slower_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_R}]
estimate_parasitics -global_routing -spef_file $build_dir/route_global.spef
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/route_global_$corner.spef
}
past_dpl_stop repair_design
past_dpl_stop repair_timing -setup -setup_margin 5 -verbose
set_dont_use $slower_buffers
repair_hold_buffers -hold_margin 10 -verbose
unset_dont_use $slower_buffers
legalize
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing
stage_report route_repaired

# Antennas
# The kit's technology LEF has no antenna rules and the library no diode,
# so this is a check only.
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 3
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set summary [open $reports/route_summary.txt a]
puts $summary "global route overflow after repair: [report_markers $reports/route_congestion_timing.rpt] congested gcells"
puts $summary "router violations after detailed route: [drt::detailed_route_num_drvs]"
close $summary

save_stage route

# Parasitics for the repair that follows, extracted once the database is
# written, since extraction drops the router's patches in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
