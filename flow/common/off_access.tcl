# Wires that meet a pin away from its access points
#
# The router's workers are boxes of whole gcells. Where a net's wire meets
# one of its pins (a wire shape and a pin shape overlap on one layer) only
# in gcells that hold none of the pin's access points, a worker can hold
# the contact without the access point; when that worker rips the net up
# it finds no way back onto the pin and stops the route with DRT-1231. The
# base seed route stopped so in its round 2, on a pin whose 1.0 wire meets
# the west end of its M2 bar, two gcells from its only access point
# (runs/seed_eco.rst).
#
# off_access_afresh BLOCK REPORT takes the wires off each such net that is
# no clock net, so that the router routes it afresh on its guides, and
# returns {afresh clock}: the nets unrouted and the clock nets that keep
# their wires.
#
# off_access_nets BLOCK REPORT returns the signal nets that have such a
# contact, and writes one line per contact to REPORT. A pin with no stored
# preferred access point cannot be judged and is counted apart, as are patches, which
# the wire decoder gives without their offsets (eco/seed/hold_wires.tcl).
# Each access point is checked to lie on a shape of its pin, so that a
# wrong placement of the points stops the query rather than flags a net
# falsely.

# Index of the gcell lines around COORD: the gcells whose closed span holds
# it (two where it lies on a line)
proc off_access_cells {lines coord} {
  set count [llength $lines]
  set low 0
  set high [expr {$count - 1}]
  if {$coord < [lindex $lines 0]} { return 0 }
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $coord} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  if {$low > 0 && [lindex $lines $low] == $coord} {
    return [list [expr {$low - 1}] $low]
  }
  return $low
}

proc off_access_nets {block report} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "off_access: the block has no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if {[llength $xs] < 2 || [llength $ys] < 2} {
    error "off_access: the gcell grid has [llength $xs] by [llength $ys] lines"
  }
  set handle [open $report w]
  set flagged {}
  set judged 0
  set unjudged 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr nets
    # The net's pins: shapes by layer, and the gcells of their access points
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # The preferred access points (the full set comes as a map by pin
      # shape, which Tcl cannot read)
      set points [$iterm getPrefAccessPoints]
      if {[llength $points] == 0} {
        incr unjudged
        continue
      }
      set boxes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      # An access point is stored for the cell's orientation, from the
      # placed cell's lower left corner
      lassign [$inst getLocation] origin_x origin_y
      set cells {}
      set where {}
      foreach point $points {
        lassign [$point getPoint] x y
        set x [expr {$x + $origin_x}]
        set y [expr {$y + $origin_y}]
        set on 0
        foreach box $boxes {
          lassign $box name x0 y0 x1 y1
          if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set on 1 ; break }
        }
        if {!$on} {
          close $handle
          error "off_access: access point ($x $y) of [$inst getName]/[[$iterm getMTerm] getName] lies on no shape of its pin"
        }
        foreach cx [off_access_cells $xs $x] {
          foreach cy [off_access_cells $ys $y] { dict set cells "$cx $cy" 1 }
        }
        lappend where "$x $y"
      }
      incr judged
      lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $boxes $cells $where]
    }
    if {[llength $pins] == 0} continue
    # The wire's pieces on each layer: each path segment between two points,
    # each lone point, and each via's point on both of its layers
    set pieces {}
    set vias {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                           $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        set from [expr {$last eq "" ? $point : $last}]
        lappend pieces [list [$layer getName] [expr {[$layer getWidth] / 2}] {*}$from {*}$point]
        set last $point
      } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$last ne ""} {
          foreach via_layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
            lappend vias [list $via_layer {*}$last]
          }
        }
        set layer [$decoder getLayer]
      }
    }
    $decoder -delete
    set off 0
    foreach pin $pins {
      lassign $pin name boxes cells where
      # A via on the pin is where the router reached it: an access point
      foreach via $vias {
        lassign $via layer x y
        foreach box $boxes {
          lassign $box box_layer x0 y0 x1 y1
          if {$box_layer ne $layer || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
          foreach cx [off_access_cells $xs $x] {
            foreach cy [off_access_cells $ys $y] { dict set cells "$cx $cy" 1 }
          }
          break
        }
      }
      # The stretch of each piece's centre line whose wire meets a pin shape,
      # and the gcells that it touches; a gcell without an access point
      # flags the pin
      foreach piece [lsort -unique $pieces] {
        lassign $piece layer half ax ay bx by
        foreach box $boxes {
          lassign $box box_layer x0 y0 x1 y1
          if {$box_layer ne $layer} continue
          set low_x [expr {max(min($ax, $bx), $x0 - $half)}]
          set high_x [expr {min(max($ax, $bx), $x1 + $half)}]
          set low_y [expr {max(min($ay, $by), $y0 - $half)}]
          set high_y [expr {min(max($ay, $by), $y1 + $half)}]
          if {$low_x > $high_x || $low_y > $high_y} continue
          set bare {}
          foreach cx [lsort -unique [concat [off_access_cells $xs $low_x] [off_access_cells $xs $high_x]]] {
            foreach cy [lsort -unique [concat [off_access_cells $ys $low_y] [off_access_cells $ys $high_y]]] {
              if {![dict exists $cells "$cx $cy"]} { lappend bare "$cx $cy" }
            }
          }
          if {[llength $bare] == 0} continue
          puts $handle "[$net getName] $name $layer wire ($ax $ay)-($bx $by) meets the pin over ($low_x $low_y)-($high_x $high_y)\
            in gcells {[join $bare {, }]} without an access point; access points {[join $where {, }]}"
          set off 1
        }
      }
    }
    if {$off} {
      lappend flagged [$net getName]
    }
  }
  puts $handle "summary: nets with wires $nets, pins judged $judged, pins without a stored access point $unjudged,\
    nets with a contact away from every access point [llength $flagged]"
  close $handle
  return $flagged
}

proc off_access_afresh {block report} {
  set afresh {}
  set kept {}
  foreach name [off_access_nets $block $report] {
    set net [$block findNet $name]
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} {
      lappend kept $name
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      error "off_access: net $name meets a pin away from its access points and has no route guides to be routed afresh on"
    }
    odb::dbWire_destroy [$net getWire]
    # A pin connected again marks the net for the router
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend afresh $name
  }
  return [list $afresh $kept]
}
