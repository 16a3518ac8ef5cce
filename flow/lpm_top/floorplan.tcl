# lpm_top floorplan: L outline, partitions, default table, regions and pins
source flow/common/platform.tcl

read_verilog $build_dir/synth.v
link_design lpm_top
prepare_design

# Scan flops
source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Outline
# Die and core are the bounding rectangle, the notch is taken out below.
# The core stays a row inside the die, so that the outer rails keep their
# vias, and three rows above the south edge, where those vias would meet
# the result pins on M7.
lassign $notch_corner notch_x notch_y
set row_height 0.27
set core_bottom [expr {3 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Notch
# No row, cell, wire or grid of this block may enter it: the rows there are
# cut back to the west arm, which keeps every cell out, and every routing
# layer is obstructed. A placement blockage would say the same, but the
# global placer then counts its area into every region and diverges.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
lassign $notch notch_x1 notch_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y1 || [$box xMax] <= $notch_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($notch_x1 - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$notch
}

# Partitions
# The banks stand in a row along the south arm, flush with its east edge,
# with bank_channel between them and between their north edges and the
# notch, so that the strip under the notch, where the candidates of banks 2
# and 3 run west, is a channel of that width too. The result partition
# stands in the west arm above banks 0 and 1, result_channel above the
# banks, and leaves room at the inner corner for regions T2 and T3.
set bank_channel 10.0
set result_channel 10.0
set t2_width 30.0
set bank_width [microns [[[$block findInst u_bank0] getMaster] getWidth]]
set result_width [microns [[[$block findInst u_result] getMaster] getWidth]]

set core_east [microns [[$block getCoreArea] xMax]]
# Placement snaps each block onto the pin tracks, so bank 3 keeps 0.1 um
# from the core's east edge.
set bank_x0 [expr {$core_east - 4 * $bank_width - 3 * $bank_channel - 0.1}]
set bank_height [microns [[[$block findInst u_bank0] getMaster] getHeight]]
set bank_y0 [expr {$notch_y - $bank_channel - $bank_height}]
for {set bank 0} {$bank < 4} {incr bank} {
  place_macro -macro_name u_bank$bank -orientation R0 \
    -location [list [expr {$bank_x0 + $bank * ($bank_width + $bank_channel)}] $bank_y0]
}
set bank_top [microns [[[$block findInst u_bank0] getBBox] yMax]]
set result_x [expr {min($bank_x0, $notch_x - $t2_width - $result_width)}]
place_macro -macro_name u_result -orientation R0 \
  -location [list $result_x [expr {$bank_top + $result_channel}]]

# Default table
# It stands in T0 with its pins (all on its west edge) facing the key pins,
# midway up the south arm.
set sram [$block findInst u_default/u_macro]
set sram_master [$sram getMaster]
set t0_width 20.0
set sram_x [expr {$t0_width - [microns [$sram_master getWidth]]}]
set sram_y [expr {($notch_y - [microns [$sram_master getHeight]]) / 2}]
place_macro -macro_name u_default/u_macro -orientation R0 -location [list $sram_x $sram_y]

# Keep-outs and rows around the blocks
set halo [expr {round($block_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# Regions
# T0: ingress register, default-table address and the correction of its
# read word, and the delay line of edges 4 to 7, within t0_width of the key
# pins. Left free, the delay line was placed in the west end of the
# channel between the banks and the result partition, and the global router
# sent the nets there round the result partition. T1: ring node under the ring
# pins. T2: output register at the inner corner, within 200 um of the south
# edge and of the outline's east-facing inner edge, where the ECO revision
# moves the result bus. T3: the core side of the update engine, in the rest
# of the strip between the result partition and that edge, under T1. T2
# and T3 fill the strip, so that no part of it is a plain channel.
set result_box [[$block findInst u_result] getBBox]
set result_east [microns [$result_box xMax]]
set result_top [microns [$result_box yMax]]
set regions [dict create \
  T0 [list [list 0 0 $t0_width $notch_y]] \
  T1 [list [list 0 [expr {$result_top + $block_halo}] $notch_x $die_height]] \
  T2 [list [list [expr {$result_east + $block_halo}] [expr {$bank_top + $block_halo}] $notch_x 200.0] \
           [list $notch_x [expr {$bank_top + $block_halo}] [expr {$notch_x + 40.0}] $notch_y]] \
  T3 [list [list [expr {$result_east + $block_halo}] 200.0 $notch_x [expr {$result_top + $block_halo}]]]]
set members [dict create \
  T0 {u_ingress/ingress_* u_ingress/in_ready* u_ingress/u_ingress_gate/* u_ingress/default_* u_ingress/u_address_gate/*
      u_ingress/u_default_decode/* u_ingress/delay_start_q* u_ingress/g_delay*} \
  T1 {u_ring/* u_ring_reset/*} \
  T2 {u_output/*} \
  T3 {u_update/*}]
dict for {name boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach pattern [dict get $members $name] {
    foreach inst [get_cells -hierarchical $pattern] {
      set db_inst [sta::sta_to_db_inst $inst]
      if {![[$db_inst getMaster] isBlock] && [$db_inst getGroup] eq "NULL"} {
        $group addInst $db_inst
        incr count
      }
    }
  }
  puts "region $name: $count instances in [join $boxes {, }]"
}

# Pins
# Each edge takes its buses in order, one pin every few tracks, so that the
# pin-order file lists them as the RTL declares them.
proc bus_bits {ports} {
  set terms {}
  foreach term [[ord::get_db_block] getBTerms] {
    lappend terms [$term getName]
  }
  set bits {}
  foreach port $ports {
    set indexed {}
    foreach name $terms {
      if {$name eq $port} {
        lappend indexed [list 0 $name]
      } elseif {[string first "$port\[" $name] == 0} {
        lappend indexed [list [string range $name [string length "$port\["] end-1] $name]
      }
    }
    if {[llength $indexed] == 0} {
      error "no port $port"
    }
    foreach entry [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc place_edge_pins {bits edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set die [$block getDieArea]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    if {$track >= $from * $dbu && $track <= $to * $dbu} {
      lappend usable $track
    }
  }
  set step [expr {[llength $usable] / [llength $bits]}]
  if {$step < 2} {
    error "[llength $bits] pins do not fit on $layer between $from and $to"
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set length 0.3
  set position [expr {$step / 2}]
  foreach bit $bits {
    set track [expr {[lindex $usable $position] / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $track]; set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $track]; set size [list $length $width] }
      south { set location [list $track [expr {$length / 2}]]; set size [list $width $length] }
      north { set location [list $track [expr {[$die yMax] / double($dbu) - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
    incr position $step
  }
}

# West edge: key and indexes along the south arm, the core clock and reset
# at the arms' boundary
place_edge_pins [bus_bits {in_bucket in_dest in_vrf in_hash in_tag in_valid in_ready}] west M4 2.0 [expr {$notch_y - 4.0}]
place_edge_pins [bus_bits {core_rst_n core_clk}] west M4 [expr {$notch_y - 3.0}] [expr {$notch_y + 3.0}]

# South edge: result bus under T2
set result_bits [bus_bits {out_valid out_adjacency out_length out_default out_tag}]
place_edge_pins $result_bits south M7 [expr {$notch_x - 36.0}] [expr {$notch_x + 36.0}]

# North edge of the west arm: scan, test and ring. Bank k's chains are
# scan bits 5k to 5k+4. Those of banks 1 to 3 stand at the east end, next
# to the way round the result partition's east side, those of bank 0, the
# result partition and the top's own chains at the west end.
set scan_in_bits [bus_bits scan_in]
set scan_out_bits [bus_bits scan_out]
set west_scan [concat [lrange $scan_in_bits 0 4] [lrange $scan_out_bits 0 4] \
  [lrange $scan_in_bits 20 end] [lrange $scan_out_bits 20 end]]
set east_scan [concat [lrange $scan_in_bits 5 19] [lrange $scan_out_bits 5 19]]
set ring_bits [bus_bits {ring_clk ring_rst_n ring_node ring_in_valid ring_in_data ring_out_valid ring_out_data}]
place_edge_pins [concat $west_scan [bus_bits {scan_en test_mode}] $ring_bits $east_scan] \
  north M5 2.0 [expr {$notch_x - 2.0}]

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $block_halo -halo_width_y $block_halo

# Record
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set areas {cells 0.0 taps 0.0 blocks 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set kind [expr {[$master isBlock] ? "blocks" : [string match TAPCELL* [$master getName]] ? "taps" : "cells"}]
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas blocks]}]
set record [open $build_dir/floorplan.txt w]
puts $record [format "die              %9.3f x %.3f um, notch above x %.1f and y %.1f" $die_width $die_height $notch_x $notch_y]
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_result u_default/u_macro} {
  set box [[$block findInst $name] getBBox]
  puts $record [format "%-16s %9.3f %9.3f to %9.3f %9.3f um (%s)" $name \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [[$block findInst $name] getOrient]]
}
set banks [lmap bank {0 1 2 3} {$block findInst u_bank$bank}]
for {set bank 0} {$bank < 3} {incr bank} {
  puts $record [format "channel          %9.3f um between u_bank$bank and u_bank[expr {$bank + 1}]" \
    [microns [expr {[[[lindex $banks [expr {$bank + 1}]] getBBox] xMin] - [[[lindex $banks $bank] getBBox] xMax]}]]]
}
puts $record [format "channel          %9.3f um between the banks and u_result" \
  [microns [expr {[$result_box yMin] - [[[lindex $banks 0] getBBox] yMax]}]]]
dict for {name boxes} $regions {
  puts $record [format "region %-9s %s" $name [join [lmap box $boxes {format "%.3f %.3f to %.3f %.3f" {*}$box}] ", "]]
}
puts $record [format "cell area        %9.1f um2 (scan flops included)" [dict get $areas cells]]
puts $record [format "tap area         %9.1f um2" [dict get $areas taps]]
puts $record [format "block area       %9.1f um2" [dict get $areas blocks]]
puts $record [format "utilization      %9.1f %% of the bounding rectangle" [expr {100 * $used / $core_area}]]
close $record
puts [exec cat $build_dir/floorplan.txt]
if {abs($used / $core_area - $utilization) > 0.01} {
  error "floorplan: utilization [format %.3f [expr {$used / $core_area}]] is not the planned $utilization"
}

save_stage floorplan
