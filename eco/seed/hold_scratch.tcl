# Scratch session of the held route (eco/seed/hold_route.tcl starts it)
source flow/common/platform.tcl
set work $::env(HOLD_WORK)
read_def $work/start.def
set block [ord::get_db_block]

set listed [dict create]
set handle [open $::env(HOLD_NETS)]
foreach name [split [read $handle] \n] {
  if {[string trim $name] ne ""} { dict set listed [string trim $name] 1 }
}
close $handle

source eco/seed/hold_wires.tcl

# Patches of the held nets
set patches [dict create]
set handle [open $work/start.def]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS \d+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    dict set patches $name {}
  }
  foreach {match x1 y1 x2 y2} [regexp -all -inline {RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
    dict lappend patches $name [list $x1 $y1 $x2 $y2]
  }
}
close $handle

# Held nets to special wires
# Every routed net that is not listed becomes a special net with exactly its
# wire's shapes, so the router keeps off it and never rips it up. Only the
# scratch database changes: the held nets' DEF text is never rewritten.
set held 0
set shape_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $listed $name]} {
    error "hold: listed net $name has a wire in the start DEF"
  }
  if {![dict exists $patches $name]} {
    error "hold: net $name is not found in the NETS of the start DEF"
  }
  if {[catch {wire_shapes $wire [dict get $patches $name]} shapes]} {
    error "$shapes (net $name)"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
  incr shape_count [llength $shapes]
}
puts "hold: $held nets held as special wires, $shape_count shapes"

# Guides of the listed nets
# The input's own guides where it has them for every listed net. The global
# router here would not see the held wires, which are special now.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[file exists $work/guides.txt]} {
  set tech [ord::get_db_tech]
  set handle [open $work/guides.txt]
  while {[gets $handle line] >= 0} {
    lassign $line name layer via_layer x0 y0 x1 y1 congested jumper connected
    set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  close $handle
} else {
  source flow/common/backend_global_route.tcl
  global_route -congestion_report_file $work/congestion.rpt -verbose
}

# Window of the route
# Cells that lie wholly outside the listed nets' guides, widened by 3 um,
# are removed from the scratch database, so the router computes no pin
# access for them and cannot stop on their pins. The window is kept as a set
# of 1 um bins. The check of the whole block after the splice covers the
# margin.
set bin [$block getDbUnitsPerMicron]
set margin_um 3.0
set margin [expr {int(ceil($margin_um * $bin))}]
set window [dict create]
dict for {name value} $listed {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    for {set i [expr {([$box xMin] - $margin) / $bin}]} {$i <= ([$box xMax] + $margin) / $bin} {incr i} {
      for {set j [expr {([$box yMin] - $margin) / $bin}]} {$j <= ([$box yMax] + $margin) / $bin} {incr j} {
        dict set window $i,$j 1
      }
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set inside 0
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin && !$inside} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      if {[dict exists $window $i,$j]} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "hold: window of [dict size $window] um2 ($margin_um um around the guides), $removed cells outside it removed"

# Detailed route of the listed nets
# After DRT-1231, a second session dumps the router's workers over the
# pin's window in the round that stopped (HOLD_DEBUG_BOX, in database units,
# and HOLD_DEBUG_ROUND), for them to be run again alone.
if {[info exists ::env(HOLD_DEBUG_BOX)]} {
  detailed_route_debug -dump_dr -box $::env(HOLD_DEBUG_BOX) -iter $::env(HOLD_DEBUG_ROUND) -dump_dir $work/pin_debug
}
detailed_route -output_drc $work/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "hold: router violations after the scratch route: $violations"
write_def $work/routed.def
if {$violations > 0} {
  error "hold: the scratch route left $violations violations ($work/route_drc.rpt)"
}

# Connectivity of the listed nets
set opens {}
dict for {name value} $listed {
  set pieces [pin_pieces [$block findNet $name]]
  if {$pieces > 1} {
    lappend opens "$name ($pieces pieces)"
  }
}
puts "hold: listed nets with pins in more than one piece: [llength $opens]"
if {[llength $opens]} {
  error "hold: open listed nets: [join $opens {, }]"
}
