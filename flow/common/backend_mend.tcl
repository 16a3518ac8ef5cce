# Last repairs on extracted wiring, after repair_timing: hold endpoints that
# it leaves and pins over the slew limit. Both work on the routed database
# with the extracted parasitics loaded and never estimate them again, so
# that every net that is not touched keeps its extracted wiring.

# Hold endpoints that repair_timing leaves (RSZ-0064) get a delay buffer on
# their worst path, beside one of the path's input pins, where it drives
# only that pin. The pins are tried from the path's start: there the net is
# short (a port and its port buffer, say), so the buffer is quick and its
# delay the same at every corner, while at the far end of a long wire the
# wire's slew makes it slow at the slow corner. A buffer that leaves the
# endpoint under setup_floor ps of setup slack is taken out and the next
# pin tried. Only endpoints that miss hold are mended; one that no pin
# serves stays as it was and is reported.
proc endpoint_slack {pin min_max} {
  set ends [find_timing_paths -path_delay $min_max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc mend_hold {setup_floor buffer_cell rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set given_up {}
  for {set round 0} {$round < $rounds} {incr round} {
    # Path ends go stale once the netlist changes: take names first.
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      if {[$pin is_top_level_port] || $name in $given_up} continue
      set inputs {}
      foreach path_pin [lreverse [lrange [[$path_end path] pins] 0 end-1]] {
        if {![$path_pin is_top_level_port] && [get_property $path_pin direction] eq "input"} {
          lappend inputs [get_full_name $path_pin]
        }
      }
      lappend ends [list $name $inputs]
    }
    set progress 0
    foreach end $ends {
      lassign $end name inputs
      set pin [get_pins $name]
      set hold [endpoint_slack $pin min]
      if {$hold >= 0} continue
      set mended 0
      foreach input $inputs {
        set load [get_pins $input]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $load] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name holdmend -net_name holdmend_net]
        set buffer_name [get_full_name $buffer]
        set setup [endpoint_slack $pin max]
        set new_hold [endpoint_slack $pin min]
        if {$setup >= $setup_floor && $new_hold > $hold} {
          incr added
          set mended 1
          break
        }
        if {$buffer_name eq ""} {
          error "hold mend: no name for the buffer before $input"
        }
        remove_buffers $buffer_name
      }
      if {$mended} {
        set progress 1
      } else {
        lappend given_up $name
        utl::report [format "hold mend: %s left at %.1f ps, no pin on its path takes a buffer within the setup floor" $name $hold]
      }
    }
    utl::report "hold mend round $round: [llength $ends] endpoints under 0 ps, $added buffers in all"
    if {!$progress} break
  }
  return $added
}

# Pins over the slew limit on extracted wiring: the driver of each such net
# is sized up within its family, one drive step a round, until no pin is
# over or no driver can grow. repair_design would judge these nets by its
# own estimates, not by the extracted wiring.
proc slew_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc larger_master {master} {
  set name [$master getName]
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(f?)(_ASAP7_75t_\w+)$} $name -> family drive tail suffix]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}x(\[0-9\]+)f?${suffix}\$" [$candidate getName] -> other]
          && $other > $drive && ($best eq "" || $other < $best_drive)
          && [$candidate getWidth] > 0 && [llength [$candidate getMTerms]] == [llength [$master getMTerms]]} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

proc mend_slew {rounds} {
  set block [ord::get_db_block]
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set pins [slew_violator_pins]
    if {![llength $pins]} break
    set drivers {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
      }
    }
    set progress 0
    foreach inst [dict keys $drivers] {
      if {[$inst isFixed]} continue
      set larger [larger_master [$inst getMaster]]
      if {$larger eq ""} continue
      $inst swapMaster $larger
      incr resized
      set progress 1
    }
    utl::report "slew mend round $round: [llength $pins] pins over, $resized drivers sized up"
    if {!$progress} break
  }
  return $resized
}

# Setup misses left after the reroute are mended without routing: the cells
# on each failing path move to their SLVT twin, which has the same outline
# and pins, so the routed wires stay as they are. Clock cells are left
# alone. Rounds go on until no path is under margin ps or no cell is left
# to swap. Returns the swaps as a dict of instance name to new master.
proc mend_setup_vt {margin rounds} {
  set swaps {}
  for {set round 0} {$round < $rounds} {incr round} {
    set insts {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set insts $inst 1
      }
    }
    set progress 0
    foreach inst [dict keys $insts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} continue
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      dict set swaps [$inst getName] [$twin getName]
      set progress 1
    }
    utl::report [format "setup mend round %d: worst setup %.1f ps, %d cells on SLVT so far" $round \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [dict size $swaps]]
    if {!$progress} break
  }
  return $swaps
}
