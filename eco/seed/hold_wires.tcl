# Wire shapes and connectivity of a net, for the held route

# Wire decoding
# The shapes of a wire, as dbWireShapeItr (which Tcl cannot reach) gives
# them: {segment LAYER x0 y0 x1 y1}, {via VIA x y} and {patch LAYER x0 y0 x1
# y1}. Neither the Tcl nor the Python binding returns a patch's offsets from
# the decoder, so they come from the DEF in the order of the wire; without
# them (patches "skip") patches are left out.
proc segment_box {x0 y0 ext0 x1 y1 ext1 half} {
  if {$x0 == $x1 && $y0 == $y1} {
    return [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x0 + $half}] [expr {$y0 + $half}]]
  }
  if {$ext0 eq ""} { set ext0 $half }
  if {$ext1 eq ""} { set ext1 $half }
  if {$x0 == $x1} {
    if {$y1 > $y0} {
      return [list [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x0 + $half}] [expr {$y1 + $ext1}]]
    }
    return [list [expr {$x0 - $half}] [expr {$y1 - $ext1}] [expr {$x0 + $half}] [expr {$y0 + $ext0}]]
  }
  if {$x1 > $x0} {
    return [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y0 + $half}]]
  }
  return [list [expr {$x1 - $ext1}] [expr {$y0 - $half}] [expr {$x0 + $ext0}] [expr {$y0 + $half}]]
}

proc wire_shapes {wire patches} {
  set decoder [odb::dbWireDecoder]
  set shapes {}
  set layer ""
  set half 0
  set has_rule 0
  set count 0
  lassign {0 0 ""} x y ext
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set count 0
        set ext ""
      } \
      $odb::dbWireDecoder_RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
        set has_rule 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x1 y1 ext1
        } else {
          lassign [$decoder getPoint] x1 y1
          set ext1 ""
        }
        if {[incr count] == 1} {
          lassign [list $x1 $y1 $ext1] x y ext
          continue
        }
        if {$x1 == $x && $y1 == $y} {
          # Colinear point: an extension starts a segment, a plain one after
          # an extension cancels it, any other is a square
          if {$ext1 ne ""} {
            set ext $ext1
          } elseif {$ext ne ""} {
            set ext ""
          } else {
            lappend shapes [list segment $layer {*}[segment_box $x $y "" $x $y "" $half]]
          }
          continue
        }
        set width_half $half
        if {!$has_rule} {
          set across [expr {$y1 == $y ? "VERTICAL" : "HORIZONTAL"}]
          if {[$layer getDirection] eq $across} {
            set width_half [expr {[$layer getWrongWayWidth] / 2}]
          }
        }
        lappend shapes [list segment $layer {*}[segment_box $x $y $ext $x1 $y1 $ext1 $width_half]]
        lassign [list $x1 $y1 $ext1] x y ext
      } \
      $odb::dbWireDecoder_TECH_VIA - \
      $odb::dbWireDecoder_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list via $via $x $y]
        set layer [$decoder getLayer]
        if {!$has_rule} { set half [expr {[$layer getWidth] / 2}] }
        set ext ""
      } \
      $odb::dbWireDecoder_RECT {
        if {$patches eq "skip"} continue
        if {[llength $patches] == 0} {
          error "hold: a wire has more patches than its DEF statement"
        }
        set patches [lassign $patches offsets]
        lassign $offsets x1 y1 x2 y2
        lappend shapes [list patch $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
  }
  $decoder -delete
  if {$patches ne "skip" && [llength $patches]} {
    error "hold: a DEF statement has more patches than its wire"
  }
  return $shapes
}

# Connectivity
# Pins and wire shapes are joined where they overlap on one layer, and a
# via joins its own layers. The result is the number of pieces that the
# net's pins fall into, 1 where the wire joins them all. Patches are left
# out, since they join nothing.
proc overlap {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
        && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc pin_pieces {net} {
  set parent {}
  set boxes {}
  set pins 0
  foreach iterm [$net getITerms] {
    lappend parent $pins
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $pins [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr pins
  }
  foreach bterm [$net getBTerms] {
    lappend parent $pins
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list $pins [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr pins
  }
  set node $pins
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire skip] {
      lappend parent $node
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        foreach box [$via getBoxes] {
          lappend boxes [list $node [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend boxes [list $node [[lindex $shape 1] getName] {*}[lrange $shape 2 end]]
      }
      incr node
    }
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set one [lindex $boxes $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set other [lindex $boxes $j]
      if {[lindex $one 1] ne [lindex $other 1] || ![overlap [lrange $one 2 end] [lrange $other 2 end]]} continue
      set root_one [lindex $one 0]
      while {[lindex $parent $root_one] != $root_one} { set root_one [lindex $parent $root_one] }
      set root_other [lindex $other 0]
      while {[lindex $parent $root_other] != $root_other} { set root_other [lindex $parent $root_other] }
      lset parent $root_one $root_other
    }
  }
  set roots {}
  for {set pin 0} {$pin < $pins} {incr pin} {
    set root $pin
    while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
    dict set roots $root 1
  }
  return [dict size $roots]
}
