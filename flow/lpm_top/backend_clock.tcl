# lpm_top clock helpers: partition insertion delays and feeds to block clock pins

# Insertion delay of a partition at one corner, as its Liberty view gives it
# (the rising max_clock_tree_path of its clock pin). A placed abstract has
# no tree, so its arcs count from the pin and its insertion is taken as 0;
# such a view gives a min_clock_tree_path of 0.
proc view_insertion {partition corner pin} {
  set lib [dict get $::partition_views $partition]/${partition}_$corner.lib
  set text [exec cat $lib]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "view_insertion: no pin $pin in $lib"
  }
  set insertion {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp -start $start $pattern $text -> value]} {
      error "view_insertion: no ${kind}_clock_tree_path on $partition/$pin in $lib"
    }
    dict set insertion $kind $value
  }
  if {[dict get $insertion min] == 0.0} {
    return 0.0
  }
  return [dict get $insertion max]
}

# Mean clock arrival, at one corner, of the top's own registers that launch
# into a block's pins or capture from them
proc talking_register_arrival {inst corner} {
  set name [$inst getName]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [sta_pin $iterm]
    if {[$iterm isInputSignal]} {
      lappend inputs $pin
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $pin
    }
  }
  set registers {}
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      lappend registers $pin
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      lappend registers $pin
    }
  }
  set times {}
  foreach pin $registers {
    if {[$pin instance] eq "NULL"} continue
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
    set clock_pin [sta::find_pin [$db_inst getName]/CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
    set arrival [clock_arrival_at $clock_pin $corner]
    if {$arrival ne ""} {
      dict set times [$db_inst getName] $arrival
    }
  }
  if {![dict size $times]} {
    return ""
  }
  set values [dict values $times]
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}

# A point just outside a block, next to one of its pins, on the side that
# the pin faces
proc beside_pin {iterm gap} {
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {round($gap * $dbu)}]
  set sides [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
  set best ""
  foreach {distance point} $sides {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $point
    }
  }
  return $chosen
}

# A block's clock pin gets a chain of buffers from the ungated tree net
# whose arrival, plus the chain's estimated delay, lies nearest the target.
# The chain's first buffer stands beside the tree net's driver and its last
# beside the pin, with one more for every spacing um between them, so that
# no tree net drives a long wire.
proc hang_block_clock {iterm candidates target buffer_master last_master spacing stage_delay} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [beside_pin $iterm 2.0] x y
  set best ""
  foreach entry $candidates {
    lassign $entry net arrival
    lassign [[net_driver_iterm $net] getAvgXY] found dx dy
    set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
    set stages [expr {$distance > 10.0 ? 1 + int(ceil($distance / $spacing)) : 1}]
    set estimate [expr {$arrival + $stages * $stage_delay}]
    set cost [expr {abs($estimate - $target) + 0.01 * $distance}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set chosen [list $net $dx $dy $stages $estimate $distance]
    }
  }
  lassign $chosen net dx dy stages estimate distance
  set upstream $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set master [[ord::get_db] findMaster [expr {$stage == $stages ? $last_master : $buffer_master}]]
    set name [$inst getName]_clock_$stage
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set fraction [expr {$stages > 1 ? double($stage - 1) / ($stages - 1) : 1.0}]
    $buffer setLocation [expr {round($dx + $fraction * ($x - $dx))}] [expr {round($dy + $fraction * ($y - $dy))}]
    $buffer setPlacementStatus PLACED
    [input_iterm $buffer] connect $upstream
    [output_iterm $buffer] connect $output
    set upstream $output
  }
  $iterm connect $upstream
  utl::report [format "block clock: %s from %s, %.1f um in %d stages (estimate %.1f ps, target %.1f)" \
    [$inst getName] [$net getName] $distance $stages $estimate $target]
}

# Takes a block clock pin's chain out again, to be hung once more with a
# corrected target
proc unhang_block_clock {iterm} {
  set block [ord::get_db_block]
  set name [[$iterm getInst] getName]
  $iterm disconnect
  for {set stage 1} {[set buffer [$block findInst ${name}_clock_${stage}_buffer]] ne "NULL"} {incr stage} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [$block findNet ${name}_clock_$stage]
  }
}

# Delay at the root of the top's register tree
# A partition's registers are clocked its insertion delay after its pin, so
# the top's registers must be clocked at least that late after the root for
# each partition to be lined up with them. Buffers go in one at a time after
# the clock port's buffer, ahead of everything that it drives, until the
# registers' mean arrival at the corner reaches target. The net between the
# port buffer and the first of them stays early, for the block clock chains.
proc delay_register_tree {port corner target master limit} {
  set block [ord::get_db_block]
  set root_buffer [$block findInst ${port}_root_buffer]
  set early_net [[output_iterm $root_buffer] getNet]
  lassign [$root_buffer getLocation] x y
  set added 0
  while {[set mean [mean_clock_arrival $port $corner]] < $target - 10.0 && $added < $limit} {
    incr added
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_root_delay_$added]
    set net [odb::dbNet_create $block ${port}_root_delay_net_$added]
    $net setSigType CLOCK
    foreach iterm [$early_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [input_iterm $delay] connect $early_net
    [output_iterm $delay] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
  }
  utl::report [format "register tree: %d delay buffers after the port buffer, mean arrival %.1f ps at %s (target %.1f)" \
    $added [mean_clock_arrival $port $corner] $corner $target]
  return $early_net
}

# Registers on port paths, as sign-off counts them: fanout of the inputs
# that no case analysis holds, fanin of the outputs
proc port_register_names {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ni {0 1}} { lappend inputs $port }
  }
  set names {}
  foreach pin [concat \
      [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
      [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
    if {[$pin instance] eq "NULL"} continue
    dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
  return $names
}

# Late leaves that clock port registers
# A leaf buffer whose registers are clocked more than tolerance after the
# mean, and that clocks a port register, is fed afresh by a chain from the
# ungated tree net whose arrival fits (hang_block_clock), so that its
# registers arrive at the mean. The tree builder balances the few ungated
# port registers (in_ready, the valid flags, the reset synchronizer) apart
# from the gated ingress and output registers, and leaves them 35 to 40 ps
# late. The move stays only if the registers then arrive nearer the mean.
proc rehang_late_port_leaves {corner tolerance} {
  set block [ord::get_db_block]
  set ports [port_register_names]
  # Arrivals are read off the timing graph, so it is brought up to date
  # before every reading.
  sta::worst_slack_cmd max
  set candidates {}
  foreach entry [tree_nets [[$block findBTerm core_clk] getNet]] {
    set net [lindex $entry 0]
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL" || [drives_gate $net]} continue
    set arrival [clock_arrival_at [sta_pin $driver] $corner]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival]
  }
  set moved 0
  foreach entry [leaf_offsets $corner] {
    lassign $entry name offset
    if {$offset <= $tolerance} continue
    set leaf [$block findInst $name]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set sink ""
    set drives_port 0
    foreach iterm [[[output_iterm $leaf] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$sink eq ""} { set sink $iterm }
      if {[dict exists $ports [[$iterm getInst] getName]]} { set drives_port 1 }
    }
    if {!$drives_port || $sink eq ""} continue
    set input [input_iterm $leaf]
    set net [$input getNet]
    set before [clock_arrival_at [sta_pin $sink] $corner]
    set input_arrival [clock_arrival_at [sta_pin $input] $corner]
    if {$before eq "" || $input_arrival eq ""} continue
    set own {}
    foreach candidate $candidates {
      if {[lindex $candidate 0] ne $net} { lappend own $candidate }
    }
    if {![llength $own]} {
      error "rehang_late_port_leaves: no tree net to feed $name from ([llength $candidates] candidates)"
    }
    $input disconnect
    hang_block_clock $input $own [expr {$input_arrival - $offset}] BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L 90.0 25.0
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set after [clock_arrival_at [sta_pin $sink] $corner]
    set mean [mean_clock_arrival core_clk $corner]
    if {$after ne "" && abs($after - $mean) < abs($before - $mean)} {
      incr moved
    } else {
      unhang_block_clock $input
      $input connect $net
      estimate_parasitics -placement
      sta::worst_slack_cmd max
    }
  }
  utl::report "rehang_late_port_leaves: $moved leaves fed afresh"
}
