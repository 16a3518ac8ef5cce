# Late ECO of a routed level (the fix stage): edits on the finish stage's
# final database, timed on its extracted parasitics, then only the edited
# nets routed again, fill and supplies, written as 7_fix.odb and its DEF.
#
# fix_open loads the final database, takes the fill out and starts the
# incremental global route ahead of any edit, so that every edit marks its
# nets for it. The parasitics are the finish stage's extraction
# (finish_vt.spef); nets that an edit makes have none until the router has
# run, so each edit is judged on the wires that stay, and the stage's
# closing reports are taken on a fresh extraction of the routed result.

set ::fix_new_insts {}
set ::fix_touched_nets {}

proc fix_open {} {
  open_stage 6_final
  set ::clock_tree_built 1
  remove_fillers
  # Cells that stand before the edits: any other is new, whichever
  # command made it
  set ::fix_old_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::fix_old_insts [$inst getName] 1
  }
  global_route -start_incremental
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/finish_vt.spef
  }
  read_sdc constraints/$::env(LEVEL)/func.sdc
  if {[info procs derate_single_view_partitions] ne ""} {
    derate_single_view_partitions
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  utl::report [format "fix: before the edits, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}

proc fix_note_inst {inst} {
  lappend ::fix_new_insts [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ::fix_touched_nets [$net getName]
    }
  }
}

# A buffer from insert_buffer, by the instance that it returns
proc fix_note_buffer {buffer} {
  fix_note_inst [sta::sta_to_db_inst $buffer]
}

# Wide nets: the driver of each signal net with more than max_loads loads,
# one of them over the slew limit on the extracted wiring, is cloned
# (fix_clone_far_half, the clone at its loads' centroid).
proc fix_split_wide_nets {max_loads} {
  set block [ord::get_db_block]
  set split 0
  set over_nets [dict create]
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { dict set over_nets [get_full_name $net] 1 }
  }
  set wide 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {![dict exists $over_nets [$net getName]]} continue
    if {[llength [$net getITerms]] <= $max_loads + 1} continue
    incr wide
    incr split [fix_clone_far_half $net 0.0]
  }
  utl::report "fix: $wide wide nets over the slew limit, $split split"
  if {$wide && !$split} {
    error "fix: $wide wide nets over the slew limit, and none has a driver that can be cloned"
  }
  return $split
}

# The driver of a net is cloned, and the clone takes the loads on the far
# side of the median along the net's longer extent. The clone has the
# driver's master and input net, so no stage is added. It stands at its
# loads' centroid, moved the fraction pull of the way back to the driver,
# which shortens the wire that the clone's input adds to the driver's
# input net. Only drivers with one input (buffers and inverters) are
# cloned. Returns 1 when a clone went in.
proc fix_clone_far_half {net pull} {
  set block [ord::get_db_block]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $driver] != 1 || [llength $loads] < 2} { return 0 }
  set driver_inst [[lindex $driver 0] getInst]
  set master [$driver_inst getMaster]
  set inputs {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1 || [$master isBlock]} { return 0 }
  set input_net [[lindex $inputs 0] getNet]
  lassign [$driver_inst getLocation] driver_x driver_y
  # The longer extent of the loads, and which side of the median is far
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_y >= $span_x ? 1 : 0}]
  set coords [expr {$axis ? $ys : $xs}]
  set median [lindex [lsort -integer $coords] [expr {[llength $coords] / 2}]]
  set driver_coord [expr {$axis ? $driver_y : $driver_x}]
  set far_high [expr {$driver_coord < $median}]
  set moved {}
  foreach iterm $loads coord $coords {
    if {($far_high && $coord >= $median) || (!$far_high && $coord < $median)} {
      lappend moved $iterm
    }
  }
  if {![llength $moved]} { return 0 }
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $moved]}]
  set centre_y [expr {$sum_y / [llength $moved]}]
  set name fix_clone_[$driver_inst getName]
  set clone [odb::dbInst_create $block $master $name]
  set clone_net [odb::dbNet_create $block fix_clone_[$net getName]]
  [$clone findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $input_net
  [$clone findITerm [[[lindex $driver 0] getMTerm] getName]] connect $clone_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation [expr {round($centre_x + $pull * ($driver_x - $centre_x))}] \
    [expr {round($centre_y + $pull * ($driver_y - $centre_y))}]
  $clone setPlacementStatus PLACED
  $clone setSourceType TIMING
  fix_note_inst $clone
  lappend ::fix_touched_nets [$net getName]
  utl::report [format "fix: %s (%s) drives %d loads: clone %s takes %d of them" \
    [$net getName] [$master getName] [llength $loads] $name [llength $moved]]
  return 1
}

# A buffer that an edit put in comes out again, and the net that it cut is
# one net again under the name it had, which keeps its extracted
# parasitics: insert_buffer names the other side's net net_prefix*.
# remove_buffers is not used, since it also took out hold buffers on the
# same path.
proc fix_unbuffer {name net_prefix} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[string match $net_prefix* [$input_net getName]]} {
    set kept $output_net
    set gone $input_net
  } else {
    set kept $input_net
    set gone $output_net
  }
  foreach iterm [$gone getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $kept
  }
  foreach bterm [$gone getBTerms] {
    $bterm disconnect
    $bterm connect $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gone
}

# Hold endpoints under margin ps get a delay buffer beside an input pin of
# their worst path, driving only that pin, where the endpoint keeps
# setup_floor ps of setup slack. The pins are tried from the register back
# along the path; an endpoint that no pin serves is left and reported. The hold that the session reads with the
# buffer is not a criterion: one side of the cut net has no parasitics
# until the reroute, so a buffer at the end of a long wire reads faster
# than the wire alone.
proc fix_hold_buffers {margin setup_floor cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    set inputs {}
    foreach path_pin [lrange [[$path_end path] pins] 0 end-1] {
      if {![$path_pin is_top_level_port] && [get_property $path_pin direction] eq "input"} {
        lappend inputs [get_full_name $path_pin]
      }
    }
    if {[get_full_name $pin] ni $inputs} { lappend inputs [get_full_name $pin] }
    lappend ends [list [get_full_name $pin] $inputs]
  }
  set added 0
  foreach end $ends {
    lassign $end name inputs
    set pin [get_pins $name]
    set hold [endpoint_slack $pin min]
    if {$hold >= $margin} continue
    set done 0
    foreach input $inputs {
      set load [get_pins $input]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins [list $load] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name fix_hold -net_name fix_hold_net]
      set buffer_name [get_full_name $buffer]
      set setup [endpoint_slack $pin max]
      set new_hold [endpoint_slack $pin min]
      if {$setup < $setup_floor} {
        fix_unbuffer $buffer_name fix_hold_net
        continue
      }
      fix_note_buffer $buffer
      utl::report [format "fix: hold at %s from %.1f to %.1f ps, buffer at %s, setup %.1f ps" $name $hold $new_hold $input $setup]
      incr added
      set done 1
      break
    }
    if {!$done} {
      utl::report [format "fix: hold at %s left at %.1f ps, no input pin served" $name $hold]
    }
  }
  return $added
}

# New cells onto the rows, every other cell held where it is, then the
# edited nets routed again on the router's own wiring of the rest
proc fix_route {} {
  set block [ord::get_db_block]
  set reports $::build_dir/reports
  file mkdir $reports
  foreach inst [$block getInsts] {
    if {![dict exists $::fix_old_insts [$inst getName]] && [lsearch -exact $::fix_new_insts [$inst getName]] < 0} {
      fix_note_inst $inst
    }
  }
  set new [dict create]
  foreach name $::fix_new_insts { dict set new $name 1 }
  if {[info procs join_regions] ne ""} {
    join_regions
  }
  set locked {}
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
  # Every edited net loses its old wiring, which no longer meets its pins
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
  utl::report "fix: [llength $::fix_new_insts] new cells, $destroyed nets unrouted for the reroute"
  global_route -end_incremental
  detailed_route -output_drc $reports/fix_route_drc.rpt -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set summary [open $reports/fix_summary.txt w]
  puts $summary "new cells: [llength $::fix_new_insts]"
  puts $summary "router violations after the fix stage: $violations"
  close $summary
  utl::report "fix: $violations router violations"
}

# Fill, the check that every site is taken, supplies, the database and DEF
proc fix_close {} {
  set block [ord::get_db_block]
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
  save_stage 7_fix
  write_def $::build_dir/7_fix.def
}

# Timing of the result on a fresh extraction, which is not written back
proc fix_report {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/7_fix.spef
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/7_fix.spef
  }
  stage_report fix
  utl::report [format "fix: after the reroute, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}

# Whether a point lies on a block or, where the level has one
# (::notch_corner), in the notch: no row stands there
proc fix_inside_rowless {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  if {[info exists ::notch_corner]} {
    lassign $::notch_corner notch_x notch_y
    if {$x >= $notch_x * $dbu && $y >= $notch_y * $dbu} { return 1 }
  }
  return 0
}

# A repeater into one load pin of a two-pin net, of the driver's master
# where the driver is a buffer, else of cell, where the net turns: at whichever corner of the L between the driver's
# pin and the load pin lies off the blocks and out of the notch. A net with
# no such corner is reported and left. Returns 1 when a repeater went in.
proc fix_repeat_into {name {cell BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} { return 0 }
  set net [get_nets -of_objects $pin]
  set pins [get_pins -of_objects $net]
  if {[llength $pins] != 2 || [llength [get_ports -quiet -of_objects $net]]} { return 0 }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { return 0 }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set load_inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set repeater $cell
  if {![[$driver_inst getMaster] isBlock] && [string match BUF* [[$driver_inst getMaster] getName]]} {
    set repeater [[$driver_inst getMaster] getName]
  }
  # Pin centres: a block's pin stands far from its origin
  set driver_box [[sta::sta_to_db_pin $driver] getBBox]
  set load_box [[sta::sta_to_db_pin $pin] getBBox]
  set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set load_x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
  set load_y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
  set corner {}
  foreach {x y} [list $load_x $driver_y $driver_x $load_y] {
    if {![fix_inside_rowless $x $y]} { set corner [list $x $y]; break }
  }
  if {![llength $corner]} {
    utl::report "fix: no corner off the blocks for a repeater on [get_full_name $net]"
    return 0
  }
  set buffer [insert_buffer -buffer_cell $repeater -load_pins [list $pin] \
    -location [list [expr {double([lindex $corner 0]) / $dbu}] [expr {double([lindex $corner 1]) / $dbu}]] \
    -buffer_name fix_repeater -net_name fix_repeater_net]
  fix_note_buffer $buffer
  lappend ::fix_touched_nets [get_full_name $net]
  utl::report [format "fix: repeater at (%.1f, %.1f) um on %s into %s" \
    [expr {double([lindex $corner 0]) / $dbu}] [expr {double([lindex $corner 1]) / $dbu}] [get_full_name $net] $name]
  return 1
}

# Two-pin nets whose load is over the slew limit
proc fix_repeat_long_nets {} {
  set repeated 0
  foreach name [slew_violator_pins] {
    incr repeated [fix_repeat_into $name]
  }
  return $repeated
}

# Two-pin nets on setup paths under slack_max ps whose load pin's slew is
# over slew_min ps: a long wire that the path waits on
proc fix_repeat_slow_path_nets {slack_max slew_min} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $slack_max] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
      if {[get_property $pin slew_max] > $slew_min} {
        lappend names [get_full_name $pin]
      }
    }
  }
  set repeated 0
  foreach name [lsort -unique $names] {
    incr repeated [fix_repeat_into $name]
  }
  return $repeated
}

# Worst setup slack through a pin, in ps
proc fix_setup_through {pin} {
  set ends [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Worst hold slack through a pin, in ps
proc fix_hold_through {pin} {
  set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return 1e6 }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Slew margin: nets with a load over bound ps (under the Liberty limit, so
# that the reroute's few ps cannot take them over it) on the extracted
# wiring, each mended once and never a net that an earlier edit touched:
# - a buffer or inverter with at least clone_loads loads is cloned for its
#   far half, the clone beside the driver, so that the clone's input adds
#   no wire to the driver's input net (a clone half way to its loads took
#   a long input net from 245 to 323 ps);
# - a two-pin net gets a repeater where it turns (fix_repeat_into);
# - any other net's driver, a logic cell, takes its SLVT twin, which has
#   the same outline and pins, so no wire changes (a buffer beside one
#   such driver made a wire into a bank that the router could not finish),
#   unless that leaves a path through it under hold_floor ps of hold
#   slack, when the swap is undone and the net reported.
# Port nets are left to the level's own port repeaters.
proc fix_mend_slew {bound clone_loads hold_floor} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set_max_transition $bound [current_design]
  set nets [dict create]
  foreach name [slew_violator_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    dict set nets [get_full_name [get_nets -of_objects $pin]] $name
  }
  set touched [lsort -unique $::fix_touched_nets]
  set mended 0
  foreach name [lsort [dict keys $nets]] {
    if {[lsearch -exact -sorted $touched $name] >= 0} continue
    set net [get_nets $name]
    if {[llength [get_ports -quiet -of_objects $net]]} continue
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$driver_inst getMaster] getName]
    if {[llength $loads] >= $clone_loads && [regexp {^(BUF|INV)} $master]} {
      incr mended [fix_clone_far_half [$block findNet $name] 1.0]
    } elseif {[llength $loads] == 1} {
      incr mended [fix_repeat_into [get_full_name [lindex $loads 0]]]
    } elseif {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt] && ![string match *DFF* $master] && ![string match SDF* $master]} {
      set twin [$db findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      set old [$driver_inst getMaster]
      set before [fix_hold_through $driver]
      $driver_inst swapMaster $twin
      set after [fix_hold_through $driver]
      if {$after < $hold_floor && $after < $before} {
        $driver_inst swapMaster $old
        utl::report [format "fix: %s left at its slew, its driver in SLVT took hold from %.1f to %.1f ps" $name $before $after]
        continue
      }
      utl::report [format "fix: %s (%d loads): driver %s from %s to %s, hold through it %.1f to %.1f ps" \
        $name [llength $loads] [$driver_inst getName] $master [$twin getName] $before $after]
      incr mended
    } else {
      utl::report "fix: $name ($master) left at its slew"
    }
  }
  # The Liberty limit again, for the reports
  set_max_transition 320 [current_design]
  utl::report "fix: $mended nets mended for slew margin"
  return $mended
}
