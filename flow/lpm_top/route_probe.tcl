# Probe of the route stage's global route on the clock-stage database: the
# route_global report, the guides and each net's pin centres, for
# flow/common/guide_detours.py. Its report overwrites reports/route_global.txt,
# so run it in a build folder of its own (BUILD_ROOT).
#   LEVEL=lpm_top openroad -exit -no_init -threads N flow/lpm_top/route_probe.tcl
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

# Global route, as in the route stage
source flow/common/backend_global_route.tcl
set_global_routing_layer_adjustment $signal_layers 0.10
global_route -congestion_report_file $reports/probe_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report route_global
write_guides $build_dir/probe.guide

# Pin centres
set dbu [$block getDbUnitsPerMicron]
set pins [open $build_dir/probe_pins.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set points {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend points "[expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  }
  puts $pins "[$net getName]\t[join $points ,]"
}
close $pins
