# Clock tree helpers: tree walks, gates moved to the leaves, macro clocks

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc um {dbu_value} {
  return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nets of a tree below a net, through buffers and inverters but never
# through a clock gate. Each entry is {net drives_a_sink}; dummy loads that
# the tree builder adds have no output net and end the walk.
proc tree_nets {root} {
  set pending [list $root]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [output_iterm $inst]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } else {
        set drives_sink 1
      }
    }
    lappend found [list $net $drives_sink]
  }
  return $found
}

# Clock gates whose enable is timed from an input port
proc port_enabled_gates {} {
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1} ? [continue] : $port}
  }]
  set gates {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    if {[$pin instance] eq "NULL"} continue
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} continue
    if {[string match ICG* [[$inst getMaster] getName]] && [get_property $pin lib_pin_name] eq "ENA"} {
      lappend gates $inst
    }
  }
  return [lsort -unique $gates]
}

# Move a clock gate from the root of its tree to the leaves. Each leaf
# buffer is replaced by a copy of the gate, on the same enable, and a buffer
# takes the gate's old place. The gate's clock pin then arrives a buffer
# stage or two later, which is what a port-timed enable needs.
proc gate_at_leaves {gate clone_master trunk_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [$gate getName]
  set enable [[$gate findITerm ENA] getNet]
  set scan_enable [[$gate findITerm SE] getNet]
  set clock_in [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]

  set leaves {}
  foreach entry [tree_nets $gated] {
    lassign $entry net drives_sink
    if {!$drives_sink || $net eq $gated} continue
    lappend leaves [[net_driver_iterm $net] getInst]
  }
  if {![llength $leaves]} {
    utl::warn FLW 100 "gate_at_leaves: $name drives no leaf buffer, left as it is"
    return
  }

  # The trunk buffer in the gate's place
  set trunk [odb::dbInst_create $block [$db findMaster $trunk_master] ${name}_trunk]
  lassign [$gate getLocation] x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  [$gate findITerm GCLK] disconnect
  [input_iterm $trunk] connect $clock_in
  [output_iterm $trunk] connect $gated

  # The gate and its copies at the leaves
  set index 0
  foreach leaf $leaves {
    set leaf_in [[input_iterm $leaf] getNet]
    set leaf_out [[output_iterm $leaf] getNet]
    lassign [$leaf getLocation] x y
    odb::dbInst_destroy $leaf
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$db findMaster $clone_master] ${name}_leaf$index]
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $scan_enable
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm CLK] connect $leaf_in
    [$copy findITerm GCLK] connect $leaf_out
    incr index
  }
  if {[[$gate getMaster] getName] ne $clone_master} {
    $gate swapMaster [$db findMaster $clone_master]
  }
  utl::report "gate_at_leaves: $name now gates $index leaves"
}

# Clock arrival at a pin at one corner, midway between early and late
proc clock_arrival_at {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $arrivals {
    if {[dict exists $corners $corner]} { return [sta::time_sta_ui [dict get $corners $corner]] }
  }
  return ""
}

# A macro's clock pin gets a buffer of its own beside it, driven from the
# net of the ungated tree whose arrival lies nearest the target among those
# within reach. The macro pin's 25 fF would otherwise slow a leaf net past
# the slew limit. A pin that no net reaches (the result partition's macros
# are clocked at their north end, 90 um from the logic) is fed by a chain
# of repeaters at most reach apart, from the net whose arrival plus the
# chain's delay lies nearest the target.
proc hang_macro_clock {iterm candidates target buffer_master reach {repeater_delay 25}} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_cost 1e30
  foreach entry $candidates {
    lassign $entry net arrival
    lassign [[net_driver_iterm $net] getAvgXY] found dx dy
    set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
    set repeaters [expr {$distance <= $reach ? 0 : int(ceil($distance / $reach)) - 1}]
    set expected [expr {$arrival + $repeaters * $repeater_delay}]
    set cost [expr {abs($expected - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $expected
      set best_distance $distance
      set best_repeaters $repeaters
    }
  }
  set name [$inst getName]_clock
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  # Beside the pin, on the logic side of the macro and clear of its halo
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set offset [expr {$side * round(3.0 * [$block getDbUnitsPerMicron])}]
  set bx [expr {$x + $offset}]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  [output_iterm $buffer] connect $net
  $iterm connect $net

  # Repeaters from the driver up to the buffer, first along x, then up the
  # logic side of the macro
  lassign [[net_driver_iterm $best] getAvgXY] found dx dy
  set feed $best
  for {set index 1} {$index <= $best_repeaters} {incr index} {
    set fraction [expr {double($index) / ($best_repeaters + 1)}]
    set along [expr {$fraction * (abs($bx - $dx) + abs($y - $dy))}]
    if {$along <= abs($bx - $dx)} {
      set rx [expr {$dx + ($bx > $dx ? $along : -$along)}]
      set ry $dy
    } else {
      set rx $bx
      set ry [expr {$dy + ($y > $dy ? 1 : -1) * ($along - abs($bx - $dx))}]
    }
    set repeater [odb::dbInst_create $block $master ${name}_repeater$index]
    set repeated [odb::dbNet_create $block ${name}_repeated$index]
    $repeated setSigType CLOCK
    $repeater setLocation [expr {round($rx)}] [expr {round($ry)}]
    $repeater setPlacementStatus PLACED
    [input_iterm $repeater] connect $feed
    [output_iterm $repeater] connect $repeated
    set feed $repeated
  }
  [input_iterm $buffer] connect $feed
  utl::report [format "macro clock: %s from %s, %.1f um away, %d repeaters (expected arrival %.1f ps, target %.1f)" \
    [$inst getName] [$best getName] $best_distance $best_repeaters $best_arrival $target]
}

# Sinks of a leaf net split by location into groups no wider than span and
# no larger than size, halving the longer side of a group's box at its
# median each time
proc sink_groups {sinks span size} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && [um [expr {max($width, $height)}]] <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index [lmap sink $sinks x $xs y $ys {list $sink $x $y}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [sink_groups [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] $span $size] \
    [sink_groups [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $span $size]]
}

proc centroid {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]]
}

# Leaf drivers of the tree (buffers and gates that drive registers) whose
# sinks lie further apart than span, or number more than size, get a copy
# for each group of sinks, and
# every leaf driver stands at the centre of its own sinks. The tree builder
# places leaves on a grid that ignores the macros, and legalizing them out
# of a macro can leave a leaf 80 um from its registers.
proc split_leaves {span size} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
    set leaf [$driver getInst]
    set master [$leaf getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]]} continue
    set sinks {}
    set dummies {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        incr others
      } elseif {![is_tree_buffer $inst]} {
        lappend sinks $iterm
      } elseif {[[output_iterm $inst] getNet] eq "NULL"} {
        lappend dummies $inst
      } else {
        incr others
      }
    }
    if {![llength $sinks] || $others > 0} continue
    # The tree builder's dummy loads balance the leaf as it was built, so
    # they go with it.
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    set groups [sink_groups $sinks $span $size]
    lassign [centroid [lindex $groups 0]] x y
    $leaf setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name [$leaf getName]_split$index
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [output_iterm $copy] connect $copy_net
      foreach sink $group {
        $sink disconnect
        $sink connect $copy_net
      }
      lassign [centroid $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr count
    }
  }
  utl::report "split_leaves: $count leaf drivers added"
}

# A buffer on the clock port's pin, so the wire from the pin to the root
# of the tree is driven by the tree rather than by the port's driver
proc buffer_clock_port {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_root_buffer]
  set tree [odb::dbNet_create $block ${port}_root]
  $tree setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tree
    }
  }
  [input_iterm $buffer] connect $net
  [output_iterm $buffer] connect $tree
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Mean clock arrival at the registers of each leaf driver, at one corner:
# a list of {driver offset_from_the_mean register_count}
proc leaf_offsets {corner} {
  set mean [mean_clock_arrival core_clk $corner]
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
    set arrival [clock_arrival_at $pin $corner]
    if {$arrival eq ""} continue
    dict lappend sums [[$driver getInst] getName] $arrival
  }
  set offsets {}
  dict for {name times} $sums {
    lappend offsets [list $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}] [llength $times]]
  }
  return $offsets
}

# Leaf drivers whose registers are clocked more than tolerance ahead of the
# mean get a delay buffer in front, once; late leaves are left as they are.
proc delay_early_leaves {corner tolerance master} {
  set block [ord::get_db_block]
  set count 0
  foreach entry [leaf_offsets $corner] {
    lassign $entry name offset
    if {$offset >= -$tolerance} continue
    set leaf [$block findInst $name]
    set clock_pin [expr {[string match ICG* [[$leaf getMaster] getName]] ? [$leaf findITerm CLK] : [input_iterm $leaf]}]
    set upstream [$clock_pin getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_delay]
    set net [odb::dbNet_create $block ${name}_delay_net]
    $net setSigType CLOCK
    $clock_pin disconnect
    [input_iterm $delay] connect $upstream
    [output_iterm $delay] connect $net
    $clock_pin connect $net
    lassign [$leaf getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    incr count
  }
  utl::report "delay_early_leaves: $count leaves delayed"
}

# Whether a net clocks a clock gate
proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

# Each copy of a gate stands midway between its registers and the buffer
# that drives it, so that neither of its wires is left long after the
# leaves have moved to their registers.
proc settle_gates {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$gated eq "NULL" || $clock eq "NULL"} continue
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set upstream [net_driver_iterm $clock]
    if {![llength $loads] || $upstream eq "NULL"} continue
    lassign [centroid $loads] lx ly
    lassign [$upstream getAvgXY] found ux uy
    $inst setLocation [expr {($lx + $ux) / 2}] [expr {($ly + $uy) / 2}]
  }
}


# Registers behind the functional ports, with their clock arrival at one
# corner in ps: a dict of register (database name) and arrival. The scan ports are
# timed in the shift mode only and are left out (specification, Port
# registers), as are inputs that a case analysis holds.
proc functional_port_arrivals {clock corner} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[string match scan_* [get_name $port]]} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    lappend inputs $port
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} { lappend outputs $port }
  }
  set registers {}
  foreach pin [concat \
      [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
      [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
    if {[$pin instance] eq "NULL"} continue
    dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    error "functional_port_arrivals: $clock reaches no register"
  }
  set arrivals {}
  dict for {pin corners} [dict get $latencies $clock] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    if {![dict exists $registers $name] || ![dict exists $corners $corner]} continue
    dict set arrivals $name [sta::time_sta_ui [dict get $corners $corner]]
  }
  if {![dict size $arrivals]} {
    error "functional_port_arrivals: no port register on $clock at $corner"
  }
  return $arrivals
}

# Sinks below a clock buffer, through buffers and inverters: registers,
# clock gates and macros. A buffer with no output net is a dummy load of
# the tree builder and no sink.
proc clock_sinks_below {inst} {
  set sinks {}
  set pending [list [[output_iterm $inst] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_tree_buffer $load]} {
        lappend pending [[output_iterm $load] getNet]
      } else {
        lappend sinks [$load getName]
      }
    }
  }
  return $sinks
}

# Clock buffers and inverters above the named registers, up to the first
# clock gate or port, that clock no other port register (of the dict
# port_registers) and no clock gate or macro. Other registers below them
# move with them, and their paths are timed as usual.
proc private_clock_buffers {names port_registers} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach name $names { dict set wanted $name 1 }
  set candidates [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver_iterm $net]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} break
      dict set candidates [[$driver getInst] getName] [$driver getInst]
      set net [[input_iterm [$driver getInst]] getNet]
    }
  }
  set private {}
  dict for {name inst} $candidates {
    set all_wanted 1
    foreach sink [clock_sinks_below $inst] {
      set master [[[$block findInst $sink] getMaster] getName]
      if {[dict exists $wanted $sink]} continue
      if {[dict exists $port_registers $sink] || [string match ICG* $master]
          || [[[$block findInst $sink] getMaster] isBlock]} {
        set all_wanted 0
        break
      }
    }
    if {$all_wanted} { lappend private $inst }
  }
  return $private
}

# A cell to its twin in another threshold voltage (L, R or SL), which has
# the same outline and pins. Returns 1 when it was swapped.
proc swap_to_vt {inst flavor} {
  set old [[$inst getMaster] getName]
  if {![regexp {_(L|R|SL)$} $old -> current] || $current eq $flavor} { return 0 }
  set twin [[ord::get_db] findMaster [regsub {_(L|R|SL)$} $old _$flavor]]
  if {$twin eq "NULL"} { return 0 }
  $inst swapMaster $twin
  utl::report "swap: [$inst getName] from $old to [$twin getName]"
  return 1
}

# The hold buffer (one the hold repair put in, hold* by its name) that
# drives a data pin and nothing else comes out, when the pin's worst hold
# slack less the buffer's shortest delay is still margin ps. Its loads join
# its input net, which is routed again. Returns 1 when it came out.
proc remove_hold_buffer_before {pin margin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [net_driver_iterm $net]
  if {$driver eq "NULL"} { return 0 }
  set buffer [$driver getInst]
  if {![string match hold* [$buffer getName]] || ![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return 0 }
  set edge [get_timing_edges -from [get_pins [$buffer getName]/A] -to [get_pins [$buffer getName]/Y]]
  set delay 0.0
  set delay 1e6
  foreach property {delay_min_rise delay_min_fall} {
    set delay [expr {min($delay, [get_property $edge $property])}]
  }
  set hold [endpoint_slack $pin min]
  if {$hold - $delay < $margin} {
    utl::report [format "fix: %s keeps its hold buffer %s: hold %.1f ps, buffer delay %.1f ps" \
      [get_full_name $pin] [$buffer getName] $hold $delay]
    return 0
  }
  set input_net [[input_iterm $buffer] getNet]
  set buffer_name [$buffer getName]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $input_net
  lappend ::fix_touched_nets [$input_net getName]
  utl::report [format "fix: %s removed before %s: hold %.1f ps less %.1f ps" \
    $buffer_name [get_full_name $pin] $hold $delay]
  return 1
}
