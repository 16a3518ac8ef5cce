# lpm_top trim stage: an ECO on the fix stage's routed database (7_fix.odb,
# timed on its closing extraction 7_fix.spef) for the slew misses that the
# fix stage's reroute leaves, written as 8_trim.odb and its DEF. Its closing
# figures come from a second session on a fresh extraction (trim_report.tcl).
#
# On the mended RTL's second build the fix stage ended with 41 pins over the
# 320 ps slew limit at the fast corner, on two scan-enable nets whose far
# loads hang on one long wire: wire4652 (BUFx16f) runs 57 um down x 172 um
# from y 240 um to the output registers at y 183 to 200 um, and wire4626
# (BUFx24) reaches the column of ingress registers at x 54 um, 29 um west
# and up to 25 um south of it. A bigger or faster driver does not help: the
# slew is the wire's (both drivers in SLVT left 39 pins over). Each such net
# gets a repeater at the centroid of its loads over a bound below the
# limit, which takes those loads; the old net then carries the wire to the
# repeater's one input pin. Only the edited nets are routed again.
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
source flow/common/backend_fix.tcl
source flow/common/off_access.tcl

# Loads whose slew is over this bound at any loaded corner move to the
# repeater; the limit is 320 ps
set trim_bound 272.0
set trim_cell BUFx12f_ASAP7_75t_R

# The reroute routes afresh each net, clock nets too, whose wire meets a pin
# only in gcells without an access point, as the fix stage does
# (flow/lpm_top/fix.tcl)
proc trim_off_access {report} {
  set block [ord::get_db_block]
  lassign [off_access_afresh $block $report] afresh kept
  foreach name $kept {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      error "trim: clock net $name meets a pin away from its access points and has no route guides to be routed afresh on"
    }
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  utl::report "trim: off access before the route: [llength $afresh] signal nets and [llength $kept] clock nets routed afresh ([join $kept { }])"
}

# The worst slew of a pin over the loaded corners, in the SDC's time unit
# (ps), as the property gives it
proc trim_pin_slew {pin} {
  return [get_property $pin slew_max]
}

# A repeater into each net with a load over the limit: the loads over
# bound go to it, at their centroid. Returns the repeaters added.
proc trim_repeat_far_loads {bound cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "trim: slew violator $name is no pin"
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set added 0
  foreach name [lsort [dict keys $nets]] {
    set net [get_nets $name]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      utl::report "trim: $name is a port net, left to the level's port repeaters"
      continue
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "trim: $name has [llength $drivers] drivers"
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    set far {}
    set sum_x 0
    set sum_y 0
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set slew [trim_pin_slew $pin]
      if {$slew <= $bound} continue
      set worst [expr {max($worst, $slew)}]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend far $pin
    }
    set count [llength $far]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    if {[fix_inside_rowless $x $y]} {
      error "trim: the centroid ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um of the $count far loads of $name lies where no row stands"
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $far \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name trim_repeater -net_name trim_repeater_net]
    fix_note_buffer $buffer
    lappend ::fix_touched_nets $name
    incr added
    utl::report [format "trim: %s (driver %s): %d of %d loads over %.0f ps (worst %.1f ps) to %s at (%.1f, %.1f) um" \
      $name [get_full_name $drivers] $count $loads \
      $bound $worst [get_full_name $buffer] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $added
}

# The fix stage's database without its fill, the incremental global route
# started ahead of the edits, timed on the fix stage's extraction
open_stage 7_fix
set ::clock_tree_built 1
remove_fillers
set ::fix_old_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::fix_old_insts [$inst getName] 1
}
global_route -start_incremental
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_fix.spef
}
read_sdc constraints/$level/func.sdc
derate_single_view_partitions
set_routing_layers -signal $signal_layers -clock $clock_layers
set over [llength [slew_violator_pins]]
utl::report [format "trim: before the edits, corners %s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $corners [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $over]

set added [trim_repeat_far_loads $trim_bound $trim_cell]
if {$over && !$added} {
  error "trim: $over pins over the slew limit and no repeater placed"
}

# The repeaters onto the rows, every other cell held; the edited nets
# routed again
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
join_regions
set locked {}
set new [dict create]
foreach name $::fix_new_insts { dict set new $name 1 }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set destroyed 0
foreach name [lsort -unique $::fix_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "trim: [llength $::fix_new_insts] new cells, $destroyed nets unrouted for the reroute"
global_route -end_incremental
trim_off_access $reports/trim_off_access.txt
detailed_route -output_drc $reports/trim_route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
set summary [open $reports/trim_summary.txt w]
puts $summary "new cells: [llength $::fix_new_insts]"
puts $summary "router violations after the trim stage: $violations"
close $summary
utl::report "trim: $violations router violations"

# Fill, the check that every site is taken, supplies, the database and DEF
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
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
global_connect
save_stage 8_trim
write_def $build_dir/8_trim.def
