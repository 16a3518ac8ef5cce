# Pin-order file of one level: every signal pin, edge by edge, counterclockwise
# env: LEVEL, PIN_ORDER_DB (database), PIN_ORDER_FILE (written)
# line: EDGE POSITION PIN LAYER X_UM Y_UM
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]/$level
source flow/$level/settings.tcl
read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "pin order: the die of $level does not start at the origin"
}

# Outline
# Edges run counterclockwise from the lower-left corner, so the block lies
# on the left of each one: {name x1 y1 x2 y2} in database units.
if {[info exists notch_corner]} {
  if {$width != round($die_width * $dbu) || $height != round($die_height * $dbu)} {
    error "pin order: the die of $level is not the settings' $die_width x $die_height um"
  }
  set notch_x [expr {round([lindex $notch_corner 0] * $dbu)}]
  set notch_y [expr {round([lindex $notch_corner 1] * $dbu)}]
  set edges [list \
    [list south 0 0 $width 0] \
    [list east $width 0 $width $notch_y] \
    [list notch_floor $width $notch_y $notch_x $notch_y] \
    [list notch_wall $notch_x $notch_y $notch_x $height] \
    [list north $notch_x $height 0 $height] \
    [list west 0 $height 0 0]]
} else {
  set edges [list \
    [list south 0 0 $width 0] \
    [list east $width 0 $width $height] \
    [list north $width $height 0 $height] \
    [list west 0 $height 0 0]]
}

# A pin belongs to an edge when its shape touches the edge from inside the
# block and lies within the edge's span.
proc edge_of {edges xmin ymin xmax ymax} {
  set found {}
  foreach edge $edges {
    lassign $edge name x1 y1 x2 y2
    if {$y1 == $y2} {
      set inside [expr {$x2 > $x1 ? $ymin == $y1 : $ymax == $y1}]
      set within [expr {$xmin >= min($x1, $x2) && $xmax <= max($x1, $x2)}]
    } else {
      set inside [expr {$y2 > $y1 ? $xmax == $x1 : $xmin == $x1}]
      set within [expr {$ymin >= min($y1, $y2) && $ymax <= max($y1, $y2)}]
    }
    if {$inside && $within} {
      lappend found $edge
    }
  }
  return $found
}

proc microns {value} {
  string trimright [string trimright [format %.4f [expr {$value / double($::dbu)}]] 0] .
}

# Pins by edge
set errors {}
set by_edge [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  if {[llength $boxes] == 0} {
    lappend errors "$name has no shape"
    continue
  }
  if {[llength $layers] != 1} {
    lappend errors "$name has shapes on [join $layers {, }]"
    continue
  }
  set xmin [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set ymin [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set xmax [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set ymax [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set found [edge_of $edges $xmin $ymin $xmax $ymax]
  if {[llength $found] != 1} {
    set where [expr {[llength $found] == 0 ? "no edge" : "[llength $found] edges"}]
    lappend errors "$name ($layers, [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax]) is on $where"
    continue
  }

  # The pin's point is the middle of its side on the edge, and its distance
  # along the edge orders it.
  lassign [lindex $found 0] edge x1 y1 x2 y2
  if {$y1 == $y2} {
    set x [expr {($xmin + $xmax) / 2.0}]
    set y $y1
    set along [expr {$x2 > $x1 ? $x - $x1 : $x1 - $x}]
  } else {
    set x $x1
    set y [expr {($ymin + $ymax) / 2.0}]
    set along [expr {$y2 > $y1 ? $y - $y1 : $y1 - $y}]
  }
  dict lappend by_edge $edge [list $along $name $layers $x $y]
}
if {[llength $errors] > 0} {
  foreach message $errors {
    puts "pin order: $message"
  }
  error "pin order: [llength $errors] pins of $level are not on exactly one edge"
}

# Write
set output $::env(PIN_ORDER_FILE)
file mkdir [file dirname $output]
set stream [open $output.partial w]
set total 0
foreach edge $edges {
  set name [lindex $edge 0]
  if {![dict exists $by_edge $name]} {
    continue
  }
  set position 0
  foreach pin [lsort -real -index 0 [dict get $by_edge $name]] {
    lassign $pin along pin_name layer x y
    puts $stream "$name [incr position] $pin_name $layer [microns $x] [microns $y]"
  }
  utl::report "pin order: $name $position pins"
  incr total $position
}
close $stream
file rename -force $output.partial $output
utl::report "pin order: $total pins of $level in $output"
