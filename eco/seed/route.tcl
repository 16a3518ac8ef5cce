# Member seed: detailed route of the touched nets on the edit stage's guides,
# then fill and supplies
source flow/common/platform.tcl
open_stage 1_edit
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set summary [open $reports/seed_route.txt w]
set dbu [$block getDbUnitsPerMicron]

# Detailed route
# Only the touched nets are routed, with the held nets that a new cell or a
# touched pin meets (seed_beyond_nets.txt): a scratch session holds every
# other wire as a special wire (eco/seed/hold_route.tcl), and their wiring
# is spliced back. A plain detailed route of the bank's trial ripped up 32 untouched
# nets, most of them clock nets.
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::env(HOLD_NETS) $reports/seed_routed_nets.txt
set ::env(HOLD_WORK) $build_dir/hold_route
set ::env(HOLD_BEYOND) $reports/seed_beyond_nets.txt
source eco/seed/hold_route.tcl
set block [ord::get_db_block]
puts $summary "held route: [exec cat $build_dir/hold_route/summary.txt]"

# Fill
# Fillers of every Vt, under a prefix of their own
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix SEED_FILLER_ $fillers
check_placement -verbose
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
puts $summary [format "row area left empty after fill: %.3f um2" $empty]
close $summary
if {$empty > 0.001} {
  error "seed: rows are not filled, $empty um2 left"
}

# The database and DEF are written before any extraction, which would drop
# the router's patches
global_connect
save_stage 2_route
write_def $build_dir/2_route.def
