# lpm_top trim stage: an ECO on the fix stage's routed database (7_fix.odb,
# timed at every corner on its closing extraction 7_fix.spef), written as
# 8_trim.odb and its DEF. Its closing figures come from a second session on
# a fresh extraction (trim_report.tcl). It makes three edits, then routes
# again only the nets they touch.
#
# Slew: the fix stage judges slew on the finish stage's extraction, before
# its own reroutes, so long scan-enable wires can end over the 320 ps
# limit, and the slew is then the wire's, not the driver's. Each net with a
# load over a select bound below the limit gets a repeater, which takes the
# loads over a trim bound, at their centroid (for one such load, half way
# to it); the old net then carries the wire to the repeater's input pin.
#
# SLVT share: the clock and route stages' hold repair puts its buffers in
# SLVT (BUFx2), enough to take the top over the project's 32% SLVT share a
# level. Each one that drives no clock pin becomes the same buffer in LVT,
# which has the same outline and pins and is slower, so hold only gains and
# the wiring stays.
#
# Hold on the partitions' outputs: the partitions' Liberty views carry the
# partitions' late on-chip-variation derate (1.05) in every arc, and the
# top derates them again, early by 0.95, so a path from a partition's
# output reads hold about a tenth of the partition's clock-to-output better
# than flat timing does. For this edit only, the partitions' arcs take an
# early derate of 0.95 / 1.05; each endpoint of the top fed from a
# partition whose hold is then under a bound gets a delay buffer ahead of
# its pin, so that the 4 to 6 ps by which flat timing reads worse stays met.
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
source flow/common/backend_fix.tcl
source flow/common/off_access.tcl

# Each net with a load whose slew is over the select bound at any loaded
# corner gets a repeater, which takes its loads over the trim bound; the
# limit is 320 ps. Nets under the limit are taken too, since the reroute's
# new neighbours add coupling: a long net left alone can rise by 25 ps
# across the stage. The select bound leaves 30 ps for that.
set trim_select_bound 290.0
set trim_bound 272.0
set trim_cell BUFx12f_ASAP7_75t_R

# SLVT hold buffers and the LVT buffer that takes their place
set trim_slvt_cell BUFx2_ASAP7_75t_SL
set trim_lvt_cell BUFx2_ASAP7_75t_L

# Hold on the partitions' outputs: the bound in ps at the fast corner, with
# the partitions' arcs at the early derate below, the delay buffer, and the
# setup slack in ps that an endpoint must keep to take one
set trim_hold_bound 8.0
set trim_hold_cell BUFx2_ASAP7_75t_R
set trim_view_early [expr {0.95 / 1.05}]
set trim_hold_setup_guard 100.0
set trim_partition_cells {lpm_bank lpm_result}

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
proc trim_repeat_far_loads {select bound cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[trim_pin_slew $pin] <= $select} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "trim: [get_full_name $pin] is over $select ps on no net"
    }
    dict set nets [get_full_name $net] 0
  }
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "trim: slew violator $name is no pin"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net]} {
      error "trim: slew violator $name is missing from the nets over $select ps"
    }
    dict set nets $net 1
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
    # The repeater goes to the far loads' centroid (for one far load, half
    # way between the driver and it); where that lies over a partition or
    # the notch, to the first with rows of: half way between the driver and
    # the centroid, and the two other corners of their box
    set sum_x [expr {$sum_x / $count}]
    set sum_y [expr {$sum_y / $count}]
    set box [[sta::sta_to_db_pin $drivers] getBBox]
    set drive_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set drive_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set places [list [expr {($drive_x + $sum_x) / 2}] [expr {($drive_y + $sum_y) / 2}] \
                  $drive_x $sum_y $sum_x $drive_y]
    if {$count > 1} {
      set places [linsert $places 0 $sum_x $sum_y]
    }
    set place {}
    foreach {x y} $places {
      if {![fix_inside_rowless $x $y]} {
        set place [list $x $y]
        break
      }
    }
    if {$place eq "" && [dict get $nets $name]} {
      error [format "trim: no place with rows for a repeater between %s and the %d far loads of %s (centroid (%.3f, %.3f) um), which is over the limit" \
        [get_full_name $drivers] $count $name [expr {double($sum_x) / $dbu}] [expr {double($sum_y) / $dbu}]]
    }
    if {$place eq ""} {
      utl::report [format "trim: %s (driver %s): its %d loads over %.0f ps (worst %.1f ps, under the limit) are left, with no place with rows for a repeater between them and the driver" \
        $name [get_full_name $drivers] $count $bound $worst]
      continue
    }
    lassign $place x y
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

# Each SLVT hold buffer that drives no clock pin becomes the LVT buffer of
# the same size, in place. Returns the number swapped.
proc trim_slvt_to_lvt {from to} {
  set block [ord::get_db_block]
  set swapped 0
  set clock 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $from} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      error "trim: $from [$inst getName] drives no net"
    }
    set drives_clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set drives_clock 1 }
    }
    if {$drives_clock} {
      incr clock
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      error "trim: $from [$inst getName] is not found by name for the swap"
    }
    replace_cell $cell $to
    if {[[$inst getMaster] getName] ne $to} {
      error "trim: [$inst getName] is still [[$inst getMaster] getName] after its swap to $to"
    }
    incr swapped
  }
  utl::report "trim: $swapped $from swapped to $to, $clock left since they drive a clock pin"
  return $swapped
}

# The partitions' arcs at an early derate of factor (the mend's reading) or
# at the SDC's 0.95
proc trim_partition_early {factor} {
  foreach partition $::trim_partition_cells {
    set_timing_derate -cell_delay -early $factor [get_lib_cells */$partition]
  }
}

# A delay buffer ahead of each endpoint fed from a partition
# whose hold, with the partitions' arcs at the mend's derate, is under
# bound. Returns the buffers added.
proc trim_partition_hold {bound cell guard} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  trim_partition_early $::trim_view_early
  utl::report [format "trim: hold with the partitions' arcs at an early derate of %.4f: %.1f ps" \
    $::trim_view_early [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $bound -sort_by_slack] {
    set start [get_property $path startpoint]
    set start_cell [get_cells -quiet -of_objects $start]
    if {$start_cell eq "" || [get_property $start_cell ref_name] ni $::trim_partition_cells} continue
    set end [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $end] eq ""} {
      error "trim: hold path from [get_full_name $start] ends on [get_full_name $end], on no cell"
    }
    lappend ends [list [get_full_name $end] [get_full_name $start] [get_property $path slack]]
  }
  set added 0
  foreach item $ends {
    lassign $item name start slack
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup < $guard} {
      error [format "trim: %s has %.1f ps of hold from %s and only %.1f ps of setup for a delay buffer" $name $slack $start $setup]
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
      -buffer_name trim_hold -net_name trim_hold_net]
    fix_note_buffer $buffer
    lappend ::fix_touched_nets $net
    incr added
    utl::report [format "trim: %s (from %s): hold %.1f ps, setup %.1f ps, %s ahead of it at (%.1f, %.1f) um" \
      $name $start $slack $setup [get_full_name $buffer] $x $y]
  }
  utl::report [format "trim: hold with the partitions' arcs at an early derate of %.4f after %d delay buffers: %.1f ps" \
    $::trim_view_early $added [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  trim_partition_early 0.95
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

set added [trim_repeat_far_loads $trim_select_bound $trim_bound $trim_cell]
if {$over && !$added} {
  error "trim: $over pins over the slew limit and no repeater placed"
}
set swapped [trim_slvt_to_lvt $trim_slvt_cell $trim_lvt_cell]
utl::report [format "trim: after the repeaters and the swap: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
set hold_added [trim_partition_hold $trim_hold_bound $trim_hold_cell $trim_hold_setup_guard]
utl::report [format "trim: after the edits: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]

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
puts $summary "new cells: [llength $::fix_new_insts] ($added slew repeaters, $hold_added delay buffers on the partitions' outputs)"
puts $summary "SLVT buffers swapped to LVT: $swapped"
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
