# LEF abstract of the L-shaped top
# env: LEVEL (lpm_top), HANDOFF_DB (database), ABSTRACT_FILE (written),
# STOCK_ABSTRACT_FILE (the stock abstract, written for the LEF check)
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]/$level
source flow/$level/settings.tcl
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Stock abstract
# Its header and pins are kept. Its obstructions, each layer's whole
# bounding rectangle, are replaced below.
set stock_file $::env(STOCK_ABSTRACT_FILE)
file mkdir [file dirname $stock_file]
write_abstract_lef -bloat_occupied_layers $stock_file
set stream [open $stock_file]
set stock [split [read -nonewline $stream] "\n"]
close $stream
set obs_start [lsearch -exact $stock "  OBS"]
set obs_end [lsearch -exact -start $obs_start $stock "  END"]
if {$obs_start < 0 || $obs_end < 0 || [lindex $stock $obs_end+1] ne "END $level"} {
  error "abstract: no OBS section at the end of macro $level in the stock abstract"
}
set layers {}
foreach line [lrange $stock $obs_start+1 $obs_end-1] {
  if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
    lappend layers $layer
  } elseif {![regexp {^\s+RECT } $line]} {
    error "abstract: unexpected line in the stock obstructions: $line"
  }
}

# The L
set width [expr {round($die_width * $dbu)}]
set height [expr {round($die_height * $dbu)}]
set notch_x [expr {round([lindex $notch_corner 0] * $dbu)}]
set notch_y [expr {round([lindex $notch_corner 1] * $dbu)}]
set die [$block getDieArea]
if {[$die xMax] != $width || [$die yMax] != $height} {
  error "abstract: the die of $level is not the settings' $die_width x $die_height um"
}
set ell [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

# Pin openings
# Each signal pin is cut out of its layer's obstruction together with one
# spacing of that layer on every side, so a wire can land on the pin's
# outer face. The pins lie on the outline, so that face looks out of the
# block, and for the ECO revision's result pins into the notch. The supply
# straps on M9 stay under the obstruction, as in the stock abstract.
set cuts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend cuts [$layer getName] [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
        [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
    }
  }
}

# Rectangles minus cuts, by horizontal slabs. A slab's pieces that continue
# the same x span above are merged into one rectangle.
proc subtract {rects cuts} {
  set ys {}
  foreach rect [concat $rects $cuts] {
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set ys [lsort -integer -unique $ys]
  set open [dict create]
  set result {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect xa ya xb yb
      if {$ya <= $y0 && $yb >= $y1} {
        lappend spans [list $xa $xb]
      }
    }
    foreach cut $cuts {
      lassign $cut xa ya xb yb
      if {$ya >= $y1 || $yb <= $y0} {
        continue
      }
      set remaining {}
      foreach span $spans {
        lassign $span sa sb
        if {$xb <= $sa || $xa >= $sb} {
          lappend remaining $span
          continue
        }
        if {$xa > $sa} {
          lappend remaining [list $sa $xa]
        }
        if {$xb < $sb} {
          lappend remaining [list $xb $sb]
        }
      }
      set spans $remaining
    }
    set next [dict create]
    foreach span $spans {
      set start [expr {[dict exists $open $span] ? [dict get $open $span] : $y0}]
      dict set next $span $start
    }
    dict for {span start} $open {
      if {![dict exists $next $span]} {
        lappend result [list [lindex $span 0] $start [lindex $span 1] $y0]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend result [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $result
}

proc microns {value} {
  string trimright [string trimright [format %.4f [expr {$value / double($::dbu)}]] 0] .
}

proc rect_line {rect} {
  return "     RECT  [join [lmap value $rect {microns $value}] { }] ;"
}

# Obstructions
# OVERLAP goes last: the ASAP7 technology LEF defines no OVERLAP layer, and
# OpenROAD's reader then drops the rest of the OBS section after it (ODB-0176).
set obs [list "  OBS"]
foreach layer $layers {
  lappend obs "    LAYER $layer ;"
  set layer_cuts [expr {[dict exists $cuts $layer] ? [dict get $cuts $layer] : {}}]
  foreach rect [subtract $ell $layer_cuts] {
    lappend obs [rect_line $rect]
  }
}
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
lappend obs "    LAYER OVERLAP ;" "     POLYGON  [join [lmap value $outline {microns $value}] { }] ;" "  END"
foreach layer [dict keys $cuts] {
  if {$layer ni $layers} {
    error "abstract: pin layer $layer has no stock obstruction"
  }
}

set output $::env(ABSTRACT_FILE)
file mkdir [file dirname $output]
set stream [open $output.partial w]
puts $stream [join [concat [lrange $stock 0 $obs_start-1] $obs [lrange $stock $obs_end+1 end]] "\n"]
close $stream
file rename -force $output.partial $output
utl::report "abstract: [llength $layers] layers over the L, [llength [concat {*}[dict values $cuts]]] pin openings, $output"
