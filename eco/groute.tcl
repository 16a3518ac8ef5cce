# lpm_top ECO revision: the result bus moves to the notch's east-facing edge
# and its nets are routed again globally, on the base's final database
source flow/common/platform.tcl
read_db $::env(ECO_START)
prepare_design
# The fill comes out for the detailed route, as in the base's fix stage,
# and the route stage fills the rows again
remove_fillers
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

set strip_west_um [expr {double([[[$block findInst u_result] getBBox] xMax]) / $dbu}]

# Nets on bar pins beside the bus
# Some pins join two M1 fingers by an M2 bar (SDFHx1 SE, XNOR2x1 A), and
# the base's wiring may meet such a pin on its bar, away from the access
# points at the fingers. The ECO's detailed route stopped with DRT-1231 in
# its third round on an SE pin of T2 whose wire ends on the bar at a gcell
# edge, with the fill in and out, and on an XNOR2 A pin in the strip. The
# cause is a hypothesis that the router's output does not show: a router
# window whose edge passes between that contact and the fingers holds the
# contact and no access point. Every signal net with such a pin
# in the bus's area therefore loses its wires, and the detailed router
# routes it afresh on its base guides (the incremental global route
# leaves it alone), so that its wires end on access points. Clock nets
# keep their wires.
set bus_box [list [expr {$strip_west_um - 5.0}] 176.0 245.0 $die_height]
set bar_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  if {$x < [lindex $bus_box 0] * $dbu || $x > [lindex $bus_box 2] * $dbu || $y < [lindex $bus_box 1] * $dbu} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $moved_nets $net] >= 0} continue
    set bar 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} { set bar 1 }
      }
    }
    if {$bar} { dict set bar_nets [$net getName] $net }
  }
}
set afresh 0
set afresh_file [open $reports/eco_afresh_nets.txt w]
dict for {name net} $bar_nets {
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getInst] getName]]} { set clocked 1 }
  }
  if {$clocked} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  puts $afresh_file $name
  incr afresh
}
close $afresh_file
note "$afresh nets with an M2 bar pin in x [lindex $bus_box 0] to [lindex $bus_box 2] um, y above [lindex $bus_box 1] um, routed afresh"
global_route -end_incremental -congestion_report_file $reports/eco_groute_congestion.rpt -verbose

# Result port slew
# Ports whose slew at SS reads over slew_bound get a repeater half way
# along the bus. The bound leaves 30 ps under the 320 ps limit. The
# estimate is the placement one, whose two-pin net is the bus's own path
# (west under the notch's corner, then north), with the wire RC of the
# bus's extraction on the previous prototype (out_tag[12], 238 um of wire
# at 3.9 kohm and 55 fF). On that prototype the extracted slew of the bus
# read up to 1.67 times this estimate (out_adjacency[104], 361 ps against
# 216), so the estimate is taken 1.7 times. The global route's own
# estimate was no use here: after -end_incremental it missed the wires of
# part of the bus (out_tag[12] read 31 ps, its pins alone).
set slew_bound 290.0
set estimate_scale 1.7
set_wire_rc -signal -resistance 0.0165 -capacitance 0.231
read_sdc eco/constraints/func.sdc
derate_single_view_partitions
estimate_parasitics -placement
proc port_slews {ports} {
  set slews {}
  foreach bterm $ports {
    set port [get_ports [$bterm getName]]
    lappend slews [list [$bterm getName] [expr {[get_property $port slew_max] * $::estimate_scale}]]
  }
  return $slews
}
set over {}
foreach entry [port_slews $ports] {
  lassign $entry name slew
  puts $record [format "slew before the repeaters %s %.1f ps" $name $slew]
  if {$slew > $slew_bound} { lappend over $name }
}
note "[llength $over] result ports over $slew_bound ps on the estimate at SS"

# Repeaters
# Each selected net gets an LVT BUFx4 at the middle of its run north, in
# the strip of rows between u_result and the notch wall. The port keeps its
# net, and the driver side becomes the new net. The port's net carries the
# port's name, and write_verilog names such a net by the port, so a port
# moved onto a new net left the old net under the port's name, which joined
# the repeater's input to its own output in the written netlist.
set strip_west [expr {([[[$block findInst u_result] getBBox] xMax] + 1.5 * $dbu)}]
set strip_east [expr {$edge_x - 1.5 * $dbu}]
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set selected {}
foreach bterm $ports {
  if {[$bterm getName] ni $over} continue
  set net [$bterm getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lappend selected [list $bterm $net [$driver getInst]]
}
if {[llength $over] && ![llength $selected]} {
  error "eco: [llength $over] result ports over $slew_bound ps, and none has a port buffer to repeat"
}
set old_insts [dict create]
foreach inst [$block getInsts] { dict set old_insts [$inst getName] 1 }
set_routing_layers -signal M6-M7 -clock $clock_layers
global_route -start_incremental
set repeaters {}
foreach entry $selected {
  lassign $entry bterm net buffer
  lassign [$buffer getLocation] buffer_x buffer_y
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set x [expr {min(max($buffer_x, $strip_west), $strip_east)}]
  set y [expr {($buffer_y + $pin_y) / 2}]
  set name eco_repeater_[llength $repeaters]
  set repeater [odb::dbInst_create $block $repeater_master $name]
  set driver_net [odb::dbNet_create $block eco_repeater_net_[llength $repeaters]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  [$repeater findITerm A] connect $driver_net
  [$repeater findITerm Y] connect $net
  $repeater setLocation [expr {round($x)}] [expr {round($y)}]
  $repeater setPlacementStatus PLACED
  $repeater setSourceType TIMING
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend repeaters $repeater
  lappend moved_nets $driver_net
}

# Repeaters onto the rows, every other cell held where it is
join_regions
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach repeater $repeaters {
  lassign [$repeater getLocation] x y
  if {$x < $strip_west - 2 * $dbu || $x > $edge_x} {
    error "eco: [$repeater getName] landed at x = [expr {double($x) / $dbu}] um, outside the strip"
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_groute_repeaters_congestion.rpt
set_routing_layers -signal $signal_layers -clock $clock_layers
note "[llength $repeaters] repeaters (BUFx4, LVT) on [llength $over] ports over $slew_bound ps"

estimate_parasitics -placement
set worst 0.0
set still_over {}
foreach entry [port_slews $ports] {
  lassign $entry name slew
  puts $record [format "slew after the repeaters %s %.1f ps" $name $slew]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $slew_bound} { lappend still_over $name }
}
note [format "worst result port slew after the repeaters %.1f ps, %d over %.0f ps: %s" $worst [llength $still_over] $slew_bound $still_over]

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
set moved_file [open $reports/eco_moved_nets.txt w]
foreach net $moved_nets {
  puts $moved_file [$net getName]
}
close $moved_file
note "nets routed again: [llength $moved_nets] moved (the result bus and its repeaters), $afresh routed afresh (eco_afresh_nets.txt)"
close $record

write_db $build_dir/1_groute.odb
