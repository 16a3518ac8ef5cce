# lpm_top mends on the routed database, before the finish stage's repair

# Scan chain ends
# The stitch orders each chain by placement alone, so a chain can end on
# the first stage of a synchronizer, whose output then feeds the scan_out
# port as well as the second stage. Such a flop trades places with the one
# before it: it takes its neighbour's SI net, the neighbour's SI moves to
# the flop's output, and the port buffer to the neighbour's output. Hold
# buffers left without a load go. The chains as built are written to
# scan_chains_final.txt, which the scan simulation reads.
proc synchronizer_first_stage {name} {
  return [string match *sync/stage1_q* $name]
}

proc remove_dead_buffers {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
    incr removed
  }
  return $removed
}

proc mend_chain_ends {record_in record_out} {
  set block [ord::get_db_block]
  set ::moved_scan_inputs {}
  set chains {}
  set handle [open $record_in]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain } $line]} {
      lappend chains [list $line {}]
    } elseif {[string match "  *" $line]} {
      lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
    }
  }
  close $handle

  set mended 0
  set out [open $record_out w]
  foreach chain $chains {
    lassign $chain header flops
    set last [lindex $flops end]
    if {[llength $flops] >= 2 && [synchronizer_first_stage $last]} {
      regexp {^chain (\d+) } $header -> index
      set stage [$block findInst $last]
      set before [$block findInst [lindex $flops end-1]]
      set port [$block findBTerm "scan_out\[$index\]"]
      if {$stage eq "NULL" || $before eq "NULL" || $port eq "NULL"} {
        error "scan chain ends: chain $index is not as recorded"
      }
      # Back from the port, past any buffer that repair added after it
      set port_buffer NULL
      set net [$port getNet]
      for {set step 0} {$step < 8 && $port_buffer eq "NULL"} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        if {[string match *_port_buffer [$driver getName]]} {
          set port_buffer $driver
        } else {
          set net [[$driver findITerm A] getNet]
        }
      }
      if {$port_buffer eq "NULL"} {
        error "scan chain ends: scan_out\[$index\] has no port buffer"
      }
      set tap [[$port_buffer findITerm A] getNet]
      set stage_in [[$stage findITerm SI] getNet]
      set before_in [[$before findITerm SI] getNet]
      [$stage findITerm SI] disconnect
      [$before findITerm SI] disconnect
      [$port_buffer findITerm A] disconnect
      [$stage findITerm SI] connect $before_in
      [$before findITerm SI] connect [[$stage findITerm QN] getNet]
      [$port_buffer findITerm A] connect [[$before findITerm QN] getNet]
      set removed [expr {[remove_dead_buffers $tap] + [remove_dead_buffers $stage_in]}]
      set flops [concat [lrange $flops 0 end-2] [list $last [lindex $flops end-1]]]
      set header "[string range $header 0 [expr {[string first " last " $header] - 1}]] last [lindex $flops end]"
      utl::report "scan chain ends: chain $index, $last moved ahead of [lindex $flops end], $removed buffers without a load removed"
      lappend ::moved_scan_inputs "[$stage getName]/SI" "[$before getName]/SI"
      incr mended
    }
    puts $out $header
    foreach flop $flops {
      puts $out "  $flop"
    }
  }
  close $out
  utl::report "scan chain ends: $mended chains mended"
}

# The two flops of a mended chain end now shift straight into each other,
# with none of the hold buffers that the stitch's order had earned, and the
# extracted parasitics of the nets don't hold the new pins, so the hold
# repair before the reroute can't see them (the first pass missed hold by
# 4.4 ps at FF on one). Each moved SI pin gets two SLVT buffers beside it.
proc buffer_moved_scan_inputs {cell count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $::moved_scan_inputs {
    set inst [$block findInst [file dirname $name]]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin $name]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_hold -net_name scan_hold_net
    }
  }
  utl::report "scan chain ends: $count $cell before each of [llength $::moved_scan_inputs] moved SI pins"
}

# Reset inputs in the shift mode
# The tester's reset edge comes with no input delay in the shift mode and
# reaches the first synchronizer stage through the port buffer alone, which
# misses hold by up to 41 ps at the slow corner (sign-off's shift mode).
# A chain of buffers after the port buffer delays the reset to every load.
# The functional mode takes these inputs as asynchronous, and the shift
# mode's 10 ns period leaves setup far off.
proc delay_reset_input {port cell count} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_buffer NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "reset delay: $port has no port buffer"
  }
  set net [[[$port_buffer findITerm Y] getNet] getName]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$port_buffer getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $cell -net [get_nets $net] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${port}_delay -net_name ${port}_delayed
  }
  utl::report "reset delay: $count $cell after the port buffer of $port"
}

# SLVT share
# Hold buffers are SLVT, and they make up most of the top's SLVT cells,
# which went over the 32% share. Cells with a large setup slack on every
# pin go back to their LVT twin, largest slack first, until the share is
# under the target; the slower cell only adds hold slack. Clock-tree cells
# keep their Vt, since swapping them would move the tree.
proc logic_cell_counts {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  return [list $cells $slvt]
}

proc instance_setup_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc recover_slvt {target_share slack_floor setup_margin} {
  set db [ord::get_db]
  lassign [logic_cell_counts] cells slvt
  set excess [expr {$slvt - int(floor($target_share * $cells))}]
  if {$excess <= 0} {
    utl::report [format "SLVT share: %d of %d cells, %.1f%%, no swap needed" $slvt $cells [expr {100.0 * $slvt / $cells}]]
    return
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_SL $name] || [$master getType] ne "CORE"} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
    }
    if {$clock_cell} continue
    set twin [$db findMaster [regsub {_SL$} $name _L]]
    if {$twin eq "NULL"} continue
    set slack [instance_setup_slack $inst]
    if {$slack < $slack_floor} continue
    lappend candidates [list $inst $twin $master $slack]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  set swapped {}
  foreach candidate [lrange $candidates 0 [expr {$excess - 1}]] {
    lassign $candidate inst twin
    $inst swapMaster $twin
    lappend swapped $candidate
  }
  # Swaps that cost setup under the margin go back, smallest slack first
  set undone 0
  while {[llength $swapped] && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
    lassign [lindex $swapped end] inst twin master
    $inst swapMaster $master
    set swapped [lrange $swapped 0 end-1]
    incr undone
  }
  lassign [logic_cell_counts] cells slvt
  utl::report [format "SLVT share: %d cells to LVT (%d candidates over %.0f ps, %d undone), %d of %d cells SLVT, %.1f%%" \
    [llength $swapped] [llength $candidates] $slack_floor $undone $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# Result bus repeaters
# The output registers and their port buffers stand in T2 at the inner
# corner, 181 um above the result pins on the south edge, and the router
# takes the bus down the channels beside the banks on M3: a bit reaches its
# pin at up to 1 ns of slew. repair_design leaves nets that end on a port,
# so each output port over the slew limit gets two repeaters in the
# channel nearest to its pin, a third and two thirds of the way down the
# banks, which cuts the wire into three legs of under 100 um. The ECO
# revision, which moves the bus to the notch, takes them out again.
proc bank_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bank* [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  set channels {}
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    set west [lindex $boxes [expr {$index - 1}] 1]
    set east [lindex $boxes $index 0]
    lappend channels [expr {($west + $east) / 2}]
  }
  return [list $channels [lindex $boxes 0 2] [lindex $boxes 0 3]]
}

proc repeat_result_ports {cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [bank_channels] channels bank_bottom bank_top
  set repeated 0
  set violators [slew_violator_pins]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match out_* $name] || [$bterm getIoType] ne "OUTPUT" || $name ni $violators} continue
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set channel_x [lindex $channels 0]
    foreach x $channels {
      if {abs($x - $port_x) < abs($channel_x - $port_x)} { set channel_x $x }
    }
    set net [[$bterm getNet] getName]
    # Each buffer goes in just ahead of the port, so the upper one first
    foreach fraction {0.67 0.33} {
      set y [expr {$bank_bottom + $fraction * ($bank_top - $bank_bottom)}]
      insert_buffer -buffer_cell $cell -net [get_nets $net] \
        -location [list [expr {double($channel_x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name result_repeater -net_name result_repeater_net
    }
    incr repeated
  }
  utl::report "result bus: $repeated output ports over the slew limit, two $cell repeaters each"
}
