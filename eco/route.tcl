# lpm_top ECO revision: detailed route of the moved nets on the global
# route's guides, then fill and supplies
source flow/common/platform.tcl
open_stage 1_groute
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set summary [open $reports/eco_route.txt w]
set dbu [$block getDbUnitsPerMicron]

# Detailed route
# Every other net keeps its wires, but the router still searches the whole
# die, and its repairs rip up nets beside the moved ones. Two prototype
# runs stopped in their third round (DRT-1231) at a pin of such a net that
# had no access point: an output register's scan enable in T2, and, once
# every net of T2's cells had been routed afresh, a gate of the update
# engine under the bus. The router finds access for the pins of nets that
# it routes from scratch, so the nets that it names lose their wires and
# the route runs again, at most route_attempts times. The names are read
# from the stage's log (LOG), since the error carries only its number.
set route_attempts 3
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} break
  if {$message ne "DRT-1231" || $attempt >= $route_attempts || ![info exists ::env(LOG)]} {
    error $message
  }
  set log [open $::env(LOG)]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
  close $log
  set freed {}
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend freed [$net getName]
  }
  if {![llength $freed]} {
    error "eco: DRT-1231 named no pin that a reroute could serve"
  }
  puts $summary "route attempt $attempt stopped at a pin without access (DRT-1231): routed again from scratch: $freed"
  utl::report "eco: route attempt $attempt stopped (DRT-1231), nets routed again from scratch: $freed"
}
set violations [drt::detailed_route_num_drvs]
puts $summary "router violations after the ECO route: $violations"

# Fill
# The removed repeaters left gaps in the rows, which fillers of every Vt
# take, under a prefix of their own beside the base's fillers.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO_FILLER_ $fillers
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
  error "eco: rows are not filled, $empty um2 left"
}

# The database and DEF are written before any extraction, which would drop
# the router's patches
global_connect
save_stage 2_route
write_def $build_dir/2_route.def
