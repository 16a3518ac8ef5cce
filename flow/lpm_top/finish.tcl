# lpm_top hold repair on extracted parasitics, fill, supplies and the final
# database, DEF and synthesized netlist
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
source flow/lpm_top/backend_legalize.tcl
source flow/lpm_top/finish_mend.tcl
source flow/common/off_access.tcl
open_stage route
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Repair on extracted parasitics
# The estimates before routing put the ungated branch of the tree about
# 10 ps early against extraction, so the port paths into it miss hold by a
# few ps at the fast corner, and a few port paths that carry hold buffers
# miss setup by a ps or two at the slow one once the hold buffers are
# routed, so setup is repaired to a 5 ps margin. Both are mended here on the
# router's own wires and routed again. Setup repair only resizes and never
# removes buffers, so that the hold buffers stay. The hold margin is small
# because the same paths have only a few ps of setup slack, and buffers
# added here are timed without their own wires. Hold endpoints that
# repair_timing leaves get a buffer, as in the partitions' finish stage,
# and pins over the slew limit get repair_design's buffers, then larger
# drivers.
set ::clock_tree_built 1

# New cells' wires are estimated with the RC that the extraction gives a
# long top net per um of its Steiner length: out_adjacency[22] reads
# 8.1 kohm and 56 fF over 181 um, since it bends down a channel on M3. The
# platform's M5 figures, which placement used, read a third of that, so
# the result bus was left unbuffered and reached the south edge at 1 ns.
# As at the route stage, the incremental route starts ahead of the
# estimate, and the chain ends, which are mended on the database itself,
# come before it too, or the resizer finds the parasitics inconsistent
# (EST-0104).
global_route -start_incremental
mend_chain_ends $build_dir/scan_chains.txt $build_dir/scan_chains_final.txt
set_wire_rc -signal -resistance 0.045 -capacitance 0.30
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
read_sdc constraints/$level/func.sdc
derate_single_view_partitions
set_routing_layers -signal $signal_layers -clock $clock_layers
stage_report finish_extracted
set hold_margin 2
set setup_margin 5
set slower_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_R}]

# Scan chain ends and reset inputs
buffer_moved_scan_inputs BUFx2_ASAP7_75t_SL 2
delay_reset_input core_rst_n BUFx2_ASAP7_75t_L 6
delay_reset_input ring_rst_n BUFx2_ASAP7_75t_L 6

# Setup and hold
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  past_dpl_stop repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
}

# Flat timing of the routed top reads the result partition's outputs into
# the output register up to 12 ps worse for hold at the fast corner than
# the partition's timing view does, so hold at that register is repaired
# with 15 ps more uncertainty. The margin is taken off before the reports.
set output_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_output/* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend output_clock_pins [sta::find_pin "[$inst getName]/CLK"]
  }
}
set_clock_uncertainty -hold [expr {8 + 15}] $output_clock_pins
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  set_dont_use $slower_buffers
  repair_hold_buffers -hold_margin $hold_margin -verbose
  unset_dont_use $slower_buffers
  mend_hold 3 BUFx2_ASAP7_75t_SL 6
}
unset_clock_uncertainty -hold $output_clock_pins

# SLVT share, two points under the limit, ahead of repair_design's buffers
# and of the SLVT mend that follows the reroute. It has to come before
# repair_design: after it, the buffered nets' stale parasitics read setup
# 80 ps short, and every swap was undone.
recover_slvt 0.30 60 $setup_margin

# Slew
repeat_result_ports BUFx4_ASAP7_75t_L
# repair_design comes last, because a net that it buffers keeps its
# extracted parasitics, now too long, until the router has run, so no
# repair of timing can follow it in this session.
if {[sta::max_slew_violation_count] > 0} {
  past_dpl_stop repair_design
  mend_slew 4
}
utl::report [format "repaired on extracted wiring: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
legalize
check_placement -verbose
global_route -end_incremental
# Nets whose route-stage wire meets a pin only in gcells without an access
# point are routed afresh (flow/common/off_access.tcl), since the router
# stops with DRT-1231 where it rips one up: the mended top's finish route
# stopped so in its round 0 at u_output/exception_q[76] SE.
lassign [off_access_afresh $block $reports/finish_off_access.txt] afresh kept
set off_access_line "off access: [llength $afresh] nets routed afresh, [llength $kept] clock nets keep their wires ([join $kept { }])"
utl::report $off_access_line
detailed_route -output_drc $reports/finish_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set summary [open $reports/finish_summary.txt w]
puts $summary $off_access_line
puts $summary "router violations after the repair: [drt::detailed_route_num_drvs]"
close $summary
stage_report finish_repaired

# Fill
# Plain fillers only, in every Vt, since the filler beside a cell takes its
# implant. The decap cells draw M1 inside their outline, which can break
# spacing to the wires routed beside them.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Every site of every row is taken
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set empty [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
utl::report [format "fill: %.3f um2 of row left empty" $empty]
if {$empty > 0.001} {
  error "fill: rows are not filled, $empty um2 left"
}

# Supplies of every cell, fill and repair buffers included
global_connect

save_stage 6_final
write_def $build_dir/6_final.def

# Sign-off and the top read the synthesized netlist by this name.
file copy -force $build_dir/synth.v $build_dir/1_synth.v
