# lpm_top legalization after the back end adds cells: off the blocks and the
# notch, into the region each cell stands in, then onto the rows

# Cells off the rows
# The global placer and repair leave the odd cell over a block or in the
# notch, where no row is. Each moves out over the nearest edge of that area
# that stays in the core, so that the legalizer finds a row close by.
proc clear_rowless_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($::block_halo * $dbu)}]
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  lassign $::notch_corner notch_west notch_south
  lappend areas [list [expr {round($notch_west * $dbu)}] [expr {round($notch_south * $dbu)}] \
    [$core xMax] [$core yMax]]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach area $areas {
      lassign $area x1 y1 x2 y2
      set box [$inst getBBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      lassign [$inst getLocation] x y
      set best {}
      foreach {nx ny} [list [expr {$x1 - [$box getDX]}] $y $x2 $y $x [expr {$y1 - [$box getDY]}] $x $y2] {
        if {$nx < [$core xMin] || $ny < [$core yMin] || $nx + [$box getDX] > [$core xMax] || $ny + [$box getDY] > [$core yMax]} {
          continue
        }
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
  utl::report "placement: $moved cells moved off blocks and out of the notch"
}

# A region can run out of room for the buffers that repair added inside it
# (DPL-0036 on three hold buffers at the route stage). The legalizer is then
# run once more with every buffer out of the regions: a buffer outside a
# group is kept out of the regions and finds a row beside them.
proc legalize {} {
  clear_rowless_areas
  join_regions
  if {![catch {detailed_placement -max_displacement {70 70}} message]} {
    return
  }
  utl::warn FLW 1 "legalization failed ($message); buffers leave the regions and it runs once more"
  set freed 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        $group removeInst $inst
        incr freed
      }
    }
  }
  utl::report "placement: $freed buffers left their regions"
  clear_rowless_areas
  detailed_placement -max_displacement {70 70}
}

# The repair commands legalize the buffers that they add with the detailed
# placer's default reach (500 sites, 100 rows) and stop on DPL-0036 when a
# buffer stands where no row is within that reach: over a partition beside
# its pin, say, or in a full region (hold buffers at the route stage, four
# repair_design buffers after global routing). The buffers stay in the
# database, so the flow goes on, and legalize, which clears the rowless
# areas first and has a fallback of its own, places them afterwards.
proc past_dpl_stop {args} {
  if {[catch {uplevel 1 $args} message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    utl::warn FLW 2 "[lindex $args 0]: its own legalization failed ($message); legalize places the cells"
  }
}

proc repair_hold_buffers {args} {
  past_dpl_stop repair_timing -hold {*}$args
}
