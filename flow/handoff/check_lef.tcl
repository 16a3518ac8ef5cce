# Hand-off abstract check: the notch stays open and every signal pin can be
# reached across its edge
# env: LEVEL, CHECK_LEF (the abstract), FLOW_HOME
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]/$level
source flow/$level/settings.tcl
set lef_file $::env(CHECK_LEF)
set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "FAIL lef: $message"
}

# Shapes
proc rectilinear {values} {
  set points [llength $values]
  for {set i 0} {$i < $points} {incr i 2} {
    set j [expr {($i + 2) % $points}]
    if {[lindex $values $i] != [lindex $values $j] && [lindex $values $i+1] != [lindex $values $j+1]} {
      return 0
    }
  }
  return 1
}

# A rectilinear polygon as rectangles, by horizontal slabs
proc polygon_rects {values} {
  set points {}
  foreach {x y} $values {
    lappend points [list $x $y]
  }
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set rects {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set crossings {}
    foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $a xa ya
      lassign $b xb yb
      if {$xa == $xb && min($ya, $yb) <= $y0 && max($ya, $yb) >= $y1} {
        lappend crossings $xa
      }
    }
    foreach {xa xb} [lsort -integer $crossings] {
      lappend rects [list $xa $y0 $xb $y1]
    }
  }
  return $rects
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Area of a union of rectangles, by horizontal slabs
proc union_area {rects} {
  set ys {}
  foreach rect $rects {
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set ys [lsort -integer -unique $ys]
  set area 0
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans {}
    foreach rect $rects {
      if {[lindex $rect 1] <= $y0 && [lindex $rect 3] >= $y1} {
        lappend spans [list [lindex $rect 0] [lindex $rect 2]]
      }
    }
    set covered 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span xa xb
      if {$reach eq "" || $xa > $reach} {
        incr covered [expr {$xb - $xa}]
        set reach $xb
      } elseif {$xb > $reach} {
        incr covered [expr {$xb - $reach}]
        set reach $xb
      }
    }
    incr area [expr {$covered * ($y1 - $y0)}]
  }
  return $area
}

proc microns {value} {
  string trimright [string trimright [format %.4f [expr {$value / double($::dbu)}]] 0] .
}

proc rect_text {rect} {
  join [lmap value $rect {microns $value}] { }
}

# Parse
# Only the statements that the abstract writers use are known. Any other
# line fails the check rather than being passed over.
set dbu 1000
set size {}
set pins [dict create]
set obstructions [dict create]
set section none
set layer ""
set stream [open $lef_file]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "" || [string match #* $keyword]} {
    continue
  }
  switch -- $section,$keyword {
    none,VERSION - none,BUSBITCHARS - none,DIVIDERCHAR - none,UNITS - none,END -
    units,END - macro,FOREIGN - macro,CLASS - macro,ORIGIN - macro,SYMMETRY -
    pin,DIRECTION - pin,SHAPE - port,END - none,PROPERTYDEFINITIONS {
      if {$keyword eq "UNITS"} {
        set section units
      } elseif {$keyword eq "END" && $section eq "units"} {
        set section none
      } elseif {$keyword eq "END" && $section eq "port"} {
        set section pin
      }
    }
    units,DATABASE {
      set dbu [lindex $words 2]
    }
    none,MACRO {
      set macro [lindex $words 1]
      set section macro
    }
    macro,SIZE {
      set size [list [expr {round([lindex $words 1] * $dbu)}] [expr {round([lindex $words 3] * $dbu)}]]
    }
    macro,PIN {
      set pin [lindex $words 1]
      dict set pins $pin [dict create use SIGNAL shapes {}]
      set section pin
    }
    pin,USE {
      dict set pins $pin use [lindex $words 1]
    }
    pin,PORT {
      set section port
      set layer ""
    }
    pin,END {
      set section macro
    }
    macro,OBS {
      set section obs
      set layer ""
    }
    obs,END {
      set section macro
    }
    macro,END {
      set section none
    }
    port,LAYER - obs,LAYER {
      set layer [lindex $words 1]
    }
    port,RECT - port,POLYGON - obs,RECT - obs,POLYGON {
      set count [expr {[llength $words] - 2}]
      set whole [expr {$keyword eq "RECT" ? $count == 4 : $count >= 8 && $count % 2 == 0}]
      if {[lindex $words end] ne ";" || $layer eq "" || !$whole} {
        fault "line $number is not one whole shape: $line"
        continue
      }
      set values [lmap value [lrange $words 1 end-1] {expr {round($value * $dbu)}}]
      if {$keyword eq "POLYGON" && ![rectilinear $values]} {
        fault "line $number is not a rectilinear polygon: $line"
        continue
      }
      if {$keyword eq "RECT"} {
        lassign $values x1 y1 x2 y2
        set rects [list [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]]
      } else {
        set rects [polygon_rects $values]
      }
      foreach rect $rects {
        if {$section eq "port"} {
          dict with pins $pin {
            lappend shapes [list $layer $rect]
          }
        } else {
          dict lappend obstructions $layer $rect
        }
      }
    }
    default {
      fault "line $number is not understood: $line"
    }
  }
}
close $stream

# Outline
# The die and the notch come from the level's settings, never from the
# abstract under test.
set width [expr {round($die_width * $dbu)}]
set height [expr {round($die_height * $dbu)}]
set notch_x [expr {round([lindex $notch_corner 0] * $dbu)}]
set notch_y [expr {round([lindex $notch_corner 1] * $dbu)}]
set notch [list $notch_x $notch_y $width $height]
set ell [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]
set edges [list \
  [list south 0 0 $width 0] \
  [list east $width 0 $width $notch_y] \
  [list notch_floor $width $notch_y $notch_x $notch_y] \
  [list notch_wall $notch_x $notch_y $notch_x $height] \
  [list north $notch_x $height 0 $height] \
  [list west 0 $height 0 0]]
if {![info exists macro] || $macro ne $level} {
  fault "the file holds no macro $level"
}
if {$size ne [list $width $height]} {
  fault "macro size [lmap value $size {microns $value}] is not the die $die_width x $die_height"
}

# Obstructions
# Nothing in the notch and nothing outside the die, on any layer
set die_box [list 0 0 $width $height]
set notch_faults 0
dict for {layer rects} $obstructions {
  if {$layer eq "OVERLAP"} {
    continue
  }
  foreach rect $rects {
    if {[overlaps $rect $notch]} {
      incr notch_faults
      fault "notch: obstruction on $layer at [rect_text $rect]"
    }
    lassign $rect x1 y1 x2 y2
    if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
      fault "outside: obstruction on $layer at [rect_text $rect] leaves the die"
    }
  }
}

# OVERLAP outline covers the L exactly
set ell_area [union_area $ell]
if {![dict exists $obstructions OVERLAP]} {
  fault "overlap: no OVERLAP outline"
} else {
  set overlap [dict get $obstructions OVERLAP]
  set inside [union_area [concat $overlap $ell]]
  if {[union_area $overlap] != $ell_area || $inside != $ell_area} {
    fault "overlap: the OVERLAP outline is not the L"
  }
}

# Coverage
# Every metal layer is blocked over the whole L, except within 1 um of a
# signal pin on that layer, so that no chip-level wire crosses the block.
set allowance [expr {round(1.0 * $dbu)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  dict for {pin data} $pins {
    if {[dict get $data use] in {POWER GROUND}} {
      continue
    }
    foreach shape [dict get $data shapes] {
      lassign $shape pin_layer rect
      if {$pin_layer ne $layer} {
        continue
      }
      lassign $rect x1 y1 x2 y2
      foreach arm $ell {
        lassign $arm ax1 ay1 ax2 ay2
        set clipped [list [expr {max($x1 - $allowance, $ax1)}] [expr {max($y1 - $allowance, $ay1)}] \
          [expr {min($x2 + $allowance, $ax2)}] [expr {min($y2 + $allowance, $ay2)}]]
        if {[lindex $clipped 0] < [lindex $clipped 2] && [lindex $clipped 1] < [lindex $clipped 3]} {
          lappend rects $clipped
        }
      }
    }
  }
  set inside [expr {[union_area $rects] + $ell_area - [union_area [concat $rects $ell]]}]
  if {$inside != $ell_area} {
    fault "coverage: the obstructions on $layer leave part of the L open"
  }
}

# Pins
# A signal pin must touch its edge from inside the L, and no obstruction on
# its layer may cover it. Supply pins must stay out of the notch.
set pin_faults 0
set signal_pins 0
dict for {pin data} $pins {
  set shapes [dict get $data shapes]
  if {[llength $shapes] == 0} {
    fault "pin $pin has no shape"
    continue
  }
  if {[dict get $data use] in {POWER GROUND}} {
    foreach shape $shapes {
      lassign $shape layer rect
      if {[overlaps $rect $notch]} {
        fault "notch: supply pin $pin on $layer at [rect_text $rect]"
      }
    }
    continue
  }
  incr signal_pins
  foreach shape $shapes {
    lassign $shape layer rect
    lassign $rect xmin ymin xmax ymax
    set on_edge ""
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
        set on_edge $name
      }
    }
    if {$on_edge eq ""} {
      incr pin_faults
      fault "pin $pin on $layer at [rect_text $rect] is on no edge of the L"
      continue
    }
    if {[dict exists $obstructions $layer]} {
      foreach obstruction [dict get $obstructions $layer] {
        if {[overlaps $rect $obstruction]} {
          incr pin_faults
          fault "pin $pin ($on_edge, $layer) is covered by the obstruction at [rect_text $obstruction]"
          break
        }
      }
    }
  }
}

# OpenROAD reads the same obstructions and pins
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef_file
set master [[ord::get_db] findMaster $macro]
if {$master eq "NULL"} {
  fault "openroad: macro $macro was not read"
} else {
  set loaded [dict create]
  foreach box [$master getObstructions] {
    dict lappend loaded [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict for {layer rects} $obstructions {
    if {$layer eq "OVERLAP"} {
      continue
    }
    set read_rects [expr {[dict exists $loaded $layer] ? [dict get $loaded $layer] : {}}]
    if {[union_area $read_rects] != [union_area $rects]} {
      fault "openroad: the obstructions on $layer read back with another area"
    }
  }
  if {[llength [$master getMTerms]] != [dict size $pins]} {
    fault "openroad: [llength [$master getMTerms]] pins read back, [dict size $pins] in the file"
  }
}

if {[llength $faults] > 0} {
  puts "FAIL lef: $lef_file, [llength $faults] faults ($notch_faults in the notch, $pin_faults at pins)"
  exit 1
}
puts "PASS lef: $lef_file, $signal_pins signal pins open, notch clear, OVERLAP is the L"
