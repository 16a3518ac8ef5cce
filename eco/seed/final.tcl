# Member seed: timing of the routed revision on its own extraction at every
# corner, mended by threshold voltage where it misses, and the final
# database. SEED_SDC is the parent revision's functional SDC.
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
source flow/common/backend_fix.tcl
source flow/lpm_top/fix_vt.tcl
open_stage 2_route
set block [ord::get_db_block]
set ::clock_tree_built 1
set reports $build_dir/reports
file mkdir $reports

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/2_route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/2_route.spef
}

proc seed_figures {mode} {
  return [format "%s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}

# Functional mode with the parent revision's port budgets
# Only this mode is timed here: a second read_sdc adds to the first, so
# the shift mode is judged by sign-off, one mode a session.
read_sdc $::env(SEED_SDC)
derate_single_view_partitions
set func_before [seed_figures func]
utl::report "seed: before the mends, $func_before"

# Mends
# Setup misses take SLVT on their paths and hold misses a slower threshold
# voltage, both with the same outline and pins, so no wire changes. Any
# other mend (a data buffer or a larger size) needs a route of its own, so
# the stage reports what is left, and sign-off fails on it.
# A clock cell (one with a clock pin, as a clock gate whose enable ends a
# failing path) keeps its master: the first build of the ECO seed revision
# swapped a clock gate to SLVT, and no clock cell may change.
set swaps {}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  set start_masters [dict create]
  foreach inst [$block getInsts] { dict set start_masters [$inst getName] [$inst getMaster] }
  dict for {name master} [mend_setup_vt 0 4] {
    set clock_cell 0
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[sta::is_clock $pin]} { set clock_cell 1 }
    }
    if {$clock_cell} {
      [$block findInst $name] swapMaster [dict get $start_masters $name]
      utl::report "seed: clock cell $name keeps [[dict get $start_masters $name] getName]"
      continue
    }
    lappend swaps [list $name $master]
  }
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  lappend swaps {*}[fix_hold_vt 0.5 20]
}

# Slew misses take a faster threshold voltage on their net's driver, RVT to
# LVT and then SLVT, again with the same outline and pins. A swap that
# takes hold through the driver under 0 is undone.
set vt_faster {R L L SL}
for {set round 0} {$round < 2} {incr round} {
  set progress 0
  foreach name [slew_violator_pins] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [$inst getMaster]
    if {[$master isBlock] || [sta::is_clock $driver]
        || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem vt]} continue
    set twin [[ord::get_db] findMaster $stem[dict get $vt_faster $vt]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    set hold [fix_hold_through $driver]
    if {$hold < 0} {
      $inst swapMaster $master
      utl::report [format "seed: %s left over the slew limit, its driver in %s took hold to %.1f ps" $name [$twin getName] $hold]
      continue
    }
    utl::report [format "seed: slew at %s, driver %s from %s to %s, hold through it %.1f ps" \
      $name [$inst getName] [$master getName] [$twin getName] $hold]
    lappend swaps [list [$inst getName] [$twin getName]]
    set progress 1
  }
  if {!$progress} break
}
set func_after [seed_figures func]
utl::report "seed: after [llength $swaps] swaps, $func_after"

# Result port slew on the extraction
# Every result port is written with its worst slew over the corners, and
# the stage stops if one is over the limit, as in the ECO revision.
set slew_limit 320.0
set slew_file [open $reports/seed_port_slew.txt w]
set worst_port_slew 0.0
set ports_over {}
set port_count 0
foreach port [get_ports {out_valid out_adjacency* out_length* out_default out_tag*}] {
  set slew [get_property $port slew_max]
  puts $slew_file [format "%s %.1f" [get_full_name $port] $slew]
  incr port_count
  set worst_port_slew [expr {max($worst_port_slew, $slew)}]
  if {$slew > $slew_limit} { lappend ports_over [get_full_name $port] }
}
close $slew_file
set port_slew_line [format "result ports: %d, worst extracted slew %.1f ps, %d over %.0f ps" \
  $port_count $worst_port_slew [llength $ports_over] $slew_limit]
utl::report "seed: $port_slew_line"
if {$port_count != 146} {
  error "seed: $port_count result ports found, not 146"
}
if {[llength $ports_over]} {
  error "seed: [llength $ports_over] result ports over $slew_limit ps on the extraction: $ports_over"
}

# Final database: the routed one, with the swaps written onto it
file copy -force $build_dir/2_route.odb $build_dir/3_final.odb
file copy -force $build_dir/2_route.def $build_dir/3_final.def
if {[llength $swaps]} {
  fix_write_swaps $swaps 3_final
}
stage_report seed_final
set summary [open $reports/seed_final_summary.txt w]
puts $summary "before the mends, $func_before"
puts $summary "threshold voltage swaps: [llength $swaps]"
foreach swap $swaps {
  puts $summary "  [lindex $swap 0] to [lindex $swap 1]"
}
puts $summary "final, $func_after"
puts $summary $port_slew_line
close $summary
puts [exec cat $reports/seed_final_summary.txt]
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0
    || [sta::max_slew_violation_count] > 0} {
  utl::report "seed: misses left after the mends, which sign-off will judge: $func_after"
}
