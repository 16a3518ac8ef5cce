# lpm_top fix stage: hold trimmed by threshold voltage on the routed database

# Endpoints under margin ps of hold on the final extraction: the logic
# cells of each one's path, from the endpoint back, and then its launching
# register take a slower threshold voltage (SLVT to LVT to RVT) while that
# raises the endpoint's hold and leaves every path through the cell at
# least setup_floor ps of setup. A twin has the same outline and pins, so
# no wire changes. Returns the swaps kept, as instance and new master pairs,
# in the order made.
proc fix_hold_vt {margin setup_floor} {
  set db [ord::get_db]
  set slower {SL L L R}
  set swaps {}
  # Paths are read out first: a swap updates the timing graph, which the
  # path objects that find_timing_paths returned do not survive.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [$path_end pin]
    if {[$endpoint is_top_level_port]} continue
    # A path lists its pins from the endpoint back to the clock source,
    # through the launch clock's tree and its gates. The cells taken are the
    # logic after the last sequential cell, nearest the endpoint first, and
    # then the launching register itself.
    set pins [lreverse [[$path_end path] pins]]
    if {[get_full_name [lindex $pins end]] ne [get_full_name $endpoint]} {
      error "fix_hold_vt: the path to [get_full_name $endpoint] does not end there"
    }
    set cells {}
    set launched 0
    foreach pin [lrange $pins 0 end-1] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        set launched 1
        set cells {}
        if {[string match SDF* [$master getName]]} {
          set cells [list [list [$inst getName] [get_full_name $pin]]]
        }
        continue
      }
      if {$launched} {
        set cells [linsert $cells 0 [list [$inst getName] [get_full_name $pin]]]
      }
    }
    lappend ends [list [get_full_name $endpoint] $cells]
  }
  set block [ord::get_db_block]
  foreach end $ends {
    lassign $end name cells
    set endpoint [get_pins $name]
    set before [endpoint_slack $endpoint min]
    set hold $before
    foreach entry $cells {
      lassign $entry inst_name output
      set inst [$block findInst $inst_name]
      while {$hold < $margin && [regexp {^(.*_)(SL|L)$} [[$inst getMaster] getName] -> stem flavor]} {
        set old [$inst getMaster]
        $inst swapMaster [$db findMaster $stem[dict get $slower $flavor]]
        set trial [endpoint_slack $endpoint min]
        if {$trial <= $hold || [fix_setup_through [get_pins $output]] < $setup_floor} {
          $inst swapMaster $old
          break
        }
        utl::report [format "fix: hold at %s from %.1f to %.1f ps, %s from %s to %s" \
          $name $hold $trial [$inst getName] [$old getName] [[$inst getMaster] getName]]
        set hold $trial
        lappend swaps [list [$inst getName] [[$inst getMaster] getName]]
      }
      if {$hold >= $margin} break
    }
    if {$hold < $margin} {
      utl::report [format "fix: hold at %s left at %.1f ps" $name $hold]
    }
  }
  return $swaps
}

# The swaps onto the database and DEF that the stage saved before its
# extraction. Extraction rewrites the session's wires and drops the
# router's patches (min-area and via-enclosure shapes), so the session is
# never saved again after it: the saved database is read into a database of
# its own, swapped there and written back, with its DEF.
proc fix_write_swaps {swaps stage} {
  set db2 [odb::dbDatabase_create]
  odb::read_db $db2 $::build_dir/$stage.odb
  set block [[$db2 getChip] getBlock]
  foreach swap $swaps {
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [$db2 findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "fix_write_swaps: $name or $master_name is not in $stage.odb"
    }
    $inst swapMaster $master
  }
  odb::write_db $db2 $::build_dir/$stage.odb
  if {![odb::write_def $block $::build_dir/$stage.def]} {
    error "fix_write_swaps: $stage.def was not written"
  }
  utl::report "fix: [llength $swaps] swaps written to $stage.odb and its DEF"
}
