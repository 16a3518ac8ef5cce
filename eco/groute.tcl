# lpm_top ECO revision: the result bus moves to the notch's east-facing edge
# and its nets are routed again globally, on the base's final database
source flow/common/platform.tcl
read_db $::env(ECO_START)
prepare_design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign $notch_corner notch_x notch_y
set reports $build_dir/reports
file mkdir $reports
set record [open $reports/eco_groute.txt w]
proc note {text} {
  puts $::record $text
  puts "eco: $text"
}

# Only the moved nets are routed in this session (global_route's
# incremental mode reroutes the nets that the edits touch, and the router
# counts no existing wire), so the signal layers are M6 and M7: the bus
# runs north from T2 on the two top layers, since on M5 the far bits would
# miss the slew limit. The clock layers stay, which leaves the router
# M4 and M5 for the short legs out of the cell rows (with the clock
# layers narrowed to M6 and M7 as well, it crashed). Their capacity is
# taken away instead, so those legs stay short.
set_routing_layers -signal M6-M7 -clock $clock_layers
set_global_routing_layer_adjustment M4-M5 0.8
# The router of this session does not see the notch's obstructions, and
# took bits across the notch on M4, so the notch gets no capacity. A guide
# may still take a gcell across the notch's edges, where the detailed
# router keeps to the obstruction.
foreach layer {M4 M5 M6 M7} {
  set_global_routing_region_adjustment [list $notch_x $notch_y $die_width $die_height] -layer $layer -adjustment 1.0
}
global_route -start_incremental

# Result ports in the base's order
# The south edge reads west to east, so the bits are sorted by x.
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^out_(valid|adjacency|length|default|tag)} [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] != 0} {
    error "eco: [$bterm getName] is not on the south edge"
  }
  lappend ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
}
set ports [lmap entry [lsort -integer -index 0 $ports] {lindex $entry 1}]
if {[llength $ports] != 146} {
  error "eco: [llength $ports] result ports on the south edge, not 146"
}
note "[llength $ports] result ports, [[lindex $ports 0] getName] to [[lindex $ports end] getName] west to east"

# Result bus repeaters
# Each port keeps the buffer that its output register drives, beside the
# register in T2. Every buffer after it on the port's single-load chain is
# a repeater that the base put in a bank channel, and comes out.
set removed 0
set chain_lengths [dict create]
set unrepeated {}
foreach bterm $ports {
  set port_net [$bterm getNet]
  set net $port_net
  set chain {}
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getITerms]] != 2} break
    lappend chain $inst
    set net $input
  }
  if {[llength $chain] < 1} {
    error "eco: [$bterm getName] has no port buffer"
  }
  dict incr chain_lengths [expr {[llength $chain] - 1}]
  if {[llength $chain] == 1} { lappend unrepeated [$bterm getName] }
  set kept [lindex $chain end]
  foreach inst [lrange $chain 0 end-1] {
    lassign [$inst getLocation] x y
    if {$y >= $notch_y * $dbu} {
      error "eco: [$inst getName] on [$bterm getName] stands above the banks, not in a channel"
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $port_net} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  set output [$kept findITerm Y]
  if {[$output getNet] ne $port_net} {
    set joined [$output getNet]
    $output disconnect
    $output connect $port_net
    odb::dbNet_destroy $joined
  }
}
note "$removed repeaters removed from the bank channels, ports by repeaters removed: $chain_lengths"
if {[llength $unrepeated]} {
  note "ports without a repeater: $unrepeated"
}

# New pin places
# M6 tracks on the inner edge, x = notch_x, y from notch_y to the north
# edge, less those that meet the grid's M6 via pads within pin_reach of the
# edge, which the pin's wire has to pass. The pins are spread evenly over
# the rest, a margin kept at both ends of the edge.
set pin_length 0.3
set pin_reach 5.0
set edge_margin 2.0
set m6 [$tech findLayer M6]
set width [$m6 getWidth]
set spacing [$m6 getSpacing]
set edge_x [expr {round($notch_x * $dbu)}]
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m6} continue
      if {[$box xMax] < $edge_x - $pin_reach * $dbu || [$box xMin] > $edge_x} continue
      lappend blocked [list [$box yMin] [$box yMax]]
    }
  }
}
set tracks {}
foreach track [[$block findTrackGrid $m6] getGridY] {
  if {$track < ($notch_y + $edge_margin) * $dbu || $track > [[$block getDieArea] yMax] - $edge_margin * $dbu} continue
  set low [expr {$track - $width / 2 - $spacing}]
  set high [expr {$track + $width / 2 + $spacing}]
  set free 1
  foreach span $blocked {
    if {[lindex $span 1] > $low && [lindex $span 0] < $high} { set free 0; break }
  }
  if {$free} { lappend tracks $track }
}
set step [expr {double([llength $tracks]) / [llength $ports]}]
if {$step < 2} {
  error "eco: [llength $ports] pins do not fit on [llength $tracks] free M6 tracks"
}
note "[llength $tracks] free M6 tracks on the inner edge, one pin every [format %.1f $step]"

# Pins, south to north in the base's west-to-east order
set pin_ys {}
set position [expr {$step / 2}]
foreach bterm $ports {
  set y [lindex $tracks [expr {int($position)}]]
  place_pin -pin_name [$bterm getName] -layer M6 \
    -location [list [expr {$notch_x - $pin_length / 2}] [expr {double($y) / $dbu}]] \
    -pin_size [list $pin_length [expr {double($width) / $dbu}]]
  lappend pin_ys $y
  set position [expr {$position + $step}]
}
foreach bterm $ports y $pin_ys {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMax] != $edge_x || [$box getTechLayer] ne $m6 || ([$box yMin] + [$box yMax]) / 2 != $y} {
    error "eco: [$bterm getName] landed at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
note [format "pins on M6 at x = %.3f um, y %.3f to %.3f um" $notch_x [expr {double([lindex $pin_ys 0]) / $dbu}] [expr {double([lindex $pin_ys end]) / $dbu}]]

# Notch obstruction on M6
# Each pin's east end meets the notch, so the obstruction keeps a pocket
# of pocket_depth by twice pocket_half clear of it, wider than the layer's
# end-of-line keep-out. The rest of the notch stays obstructed.
set pocket_depth [expr {round(0.2 * $dbu)}]
set pocket_half [expr {round(0.15 * $dbu)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6 || [$box xMin] != $edge_x} continue
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $m6 [expr {$x1 + $pocket_depth}] $y1 $x2 $y2
  set bottom $y1
  foreach y $pin_ys {
    odb::dbObstruction_create $block $m6 $x1 $bottom [expr {$x1 + $pocket_depth}] [expr {$y - $pocket_half}]
    set bottom [expr {$y + $pocket_half}]
  }
  odb::dbObstruction_create $block $m6 $x1 $bottom [expr {$x1 + $pocket_depth}] $y2
  note "M6 notch obstruction cut back by [format %.2f [expr {double($pocket_depth) / $dbu}]] um, with [llength $pin_ys] pockets at the pins"
}

# Global route of the moved nets
# Every other net keeps its wires. The moved nets lose theirs, and each
# port is connected again, which marks its net for the incremental route
# (a moved pin alone does not).
set moved_nets {}
foreach bterm $ports {
  set net [$bterm getNet]
  lappend moved_nets $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $bterm disconnect
  $bterm connect $net
}
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion.rpt -verbose
set_routing_layers -signal $signal_layers -clock $clock_layers

# Guides of the moved nets by layer
set layer_lengths [dict create]
set longest 0
foreach net $moved_nets {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set span [expr {max([$box dx], [$box dy]) / double($dbu)}]
    dict set layer_lengths [[$guide getLayer] getName] \
      [expr {[dict exists $layer_lengths [[$guide getLayer] getName]] ? [dict get $layer_lengths [[$guide getLayer] getName]] + $span : $span}]
    set length [expr {$length + $span}]
  }
  set longest [expr {max($longest, $length)}]
}
set low_north 0
set in_notch 0
foreach net $moved_nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] >= $edge_x + $dbu && [$box yMin] >= ($notch_y + 1.0) * $dbu} {
      incr in_notch
      note "in the notch: [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {[[$guide getLayer] getName] in {M6 M7}} continue
    set low_north [expr {max($low_north, [$box yMax])}]
  }
}
note [format "guides below M6 reach y = %.1f um at most" [expr {double($low_north) / $dbu}]]
note "$in_notch guides more than 1 um inside the notch"
if {$in_notch} {
  error "eco: the global route enters the notch"
}
note "guide length of the moved nets by layer, um: [dict map {layer length} $layer_lengths {format %.0f $length}]"
note [format "longest moved net's guides %.1f um" $longest]
close $record

write_db $build_dir/1_groute.odb
