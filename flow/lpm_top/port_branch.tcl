# lpm_top port branch: the ingress and output registers on a clock branch
# of their own (design review R5), built on the routed database

# Clock arrival at one corner, the mean over a list of pins
proc mean_arrival {pins corner} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival_at $pin $corner]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} {
    error "mean_arrival: no clock arrival at [llength $pins] pins"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Register clock pins below a clock gate, through the buffers of its tree
proc gated_clock_pins {gate} {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend pending [[output_iterm $inst] getNet]
      } else {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc feed_reference_pins {sinks} {
  return [lmap iterm $sinks {sta_pin $iterm}]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A chain of stages buffers from a net's driver to the middle of its sinks,
# the first beside the driver and the rest spread evenly
proc build_feed {name source sinks stages last_master} {
  set block [ord::get_db_block]
  lassign [[net_driver_iterm $source] getAvgXY] found sx sy
  lassign [centroid $sinks] tx ty
  set upstream $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set master [expr {$stage == $stages ? $last_master : "BUFx12_ASAP7_75t_L"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$stage]
    set net [odb::dbNet_create $block ${name}_net_$stage]
    $net setSigType CLOCK
    set fraction [expr {$stages > 1 ? double($stage - 1) / ($stages - 1) : 0.0}]
    place_at $buffer [expr {$sx + $fraction * ($tx - $sx)}] [expr {$sy + $fraction * ($ty - $sy)}]
    [input_iterm $buffer] connect $upstream
    [output_iterm $buffer] connect $net
    set upstream $net
  }
  foreach iterm $sinks {
    $iterm connect $upstream
  }
  return $upstream
}

proc remove_feed {name sinks} {
  set block [ord::get_db_block]
  foreach iterm $sinks {
    $iterm disconnect
  }
  for {set stage 1} {[set buffer [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy [$block findNet ${name}_net_$stage]
  }
}

# Estimated wiring of every net, as the clock stage timed the tree
proc estimate_all {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# The feed, among stage counts and last buffers, whose reference pins land
# nearest the target at the corner. The distance between driver and sinks
# sets the fewest stages, so that no stage drives more than reach um.
proc tune_feed {name source sinks target corner reach stage_range} {
  lassign [[net_driver_iterm $source] getAvgXY] found sx sy
  lassign [centroid $sinks] tx ty
  set fewest [expr {max(1, int(ceil([um [expr {abs($tx - $sx) + abs($ty - $sy)}]] / $reach)))}]
  set masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set best ""
  for {set stages $fewest} {$stages <= $fewest + $stage_range} {incr stages} {
    foreach master $masters {
      build_feed $name $source $sinks $stages $master
      estimate_all
      set arrival [mean_arrival [feed_reference_pins $sinks] $corner]
      remove_feed $name $sinks
      set error [expr {$arrival - $target}]
      if {$best eq "" || abs($error) < abs([lindex $best 2])} {
        set best [list $stages $master $error]
      }
    }
  }
  lassign $best stages master error
  set net [build_feed $name $source $sinks $stages $master]
  utl::report [format "port branch: %s in %d stages, last %s, %.1f ps off its target %.1f ps" \
    $name $stages $master $error $target]
  return $net
}

# The branch
# The ingress gate, the output gate and the valid and ready registers leave
# the tree. A root delay of its own, beside the clock port's buffer, feeds a
# chain to each gate, and each gate's feed a chain to its valid and ready
# registers. The targets put every register of the branch at the mean of
# the top's registers, where the tree builder had left the ingress
# registers 11 ps early and the output registers 15 ps late. Chains are
# judged on estimated wiring, against each pin's own estimate before the
# edit, so that the estimate's error on the wiring that they share cancels.
proc build_port_branch {corner} {
  set block [ord::get_db_block]
  set gates [dict create \
    ingress [$block findInst u_ingress/u_ingress_gate/u_icg] \
    output [$block findInst u_output/u_out_gate/u_icg]]
  set flags [dict create \
    ingress [list [$block findInst {u_ingress/in_ready$_SDFF_PN0_}] [$block findInst {u_ingress/ingress_valid_q$_SDFF_PN0_}]] \
    output [list [$block findInst {u_output/out_valid$_SDFF_PN0_}]]]
  dict for {side inst} $gates {
    if {$inst eq "NULL"} { error "port branch: no $side gate" }
    dict set sinks $side [list [$inst findITerm CLK]]
    set flag_sinks {}
    foreach flag [dict get $flags $side] {
      if {$flag eq "NULL"} { error "port branch: a $side valid or ready register is missing" }
      lappend flag_sinks [$flag findITerm CLK]
    }
    dict set sinks ${side}_flags $flag_sinks
  }

  # Targets
  # Each feed is tuned on estimated wiring, which put the two gates' trees
  # 26 ps nearer each other than the extraction does, and which errs most on
  # the tree's long nets. So a gate's feed is aimed, at the gate's clock
  # pin, at the register mean less its tree's extracted delay, and the
  # valid and ready registers at the mean itself.
  sta::worst_slack_cmd max
  set mean [mean_clock_arrival core_clk $corner]
  foreach side {ingress output} {
    set gate [dict get $gates $side]
    set gate_pin [sta_pin [$gate findITerm CLK]]
    set tree [expr {[mean_arrival [gated_clock_pins $gate] $corner] - [clock_arrival_at $gate_pin $corner]}]
    dict set targets $side [expr {$mean - $tree}]
    dict set targets ${side}_flags $mean
    utl::report [format "port branch: %s registers at %.1f ps, gate tree %.1f ps, flags at %.1f ps, register mean %.1f" \
      $side [mean_arrival [gated_clock_pins $gate] $corner] $tree \
      [mean_arrival [feed_reference_pins [dict get $sinks ${side}_flags]] $corner] $mean]
  }

  # Off the tree. A leaf buffer left without loads goes too.
  dict for {feed feed_sinks} $sinks {
    foreach iterm $feed_sinks {
      set net [$iterm getNet]
      lappend ::fix_touched_nets [$net getName]
      $iterm disconnect
      set loads [llength [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
      set driver [net_driver_iterm $net]
      if {!$loads && $driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
        set leaf [$driver getInst]
        lappend ::fix_touched_nets [[[input_iterm $leaf] getNet] getName]
        utl::report "port branch: [$leaf getName] left without loads, removed"
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
      }
    }
  }

  # Root
  # The branch leaves the tree where the root delay that every top
  # register shares ends, so that paths between the branch and the rest of
  # the top keep that delay as common clock path and its derate cancels.
  # The output gate's feed crosses 170 um of the die, so the branch's own
  # root takes whatever delay the shortest such feed leaves over.
  estimate_all
  set split [$block findInst core_clk_root_delay_1]
  if {$split eq "NULL"} { error "port branch: no root delay buffer core_clk_root_delay_1" }
  set source [[output_iterm $split] getNet]
  lappend ::fix_touched_nets [$source getName]
  lassign [$split getLocation] rx ry
  set output_sinks [dict get $sinks output]
  set root_stages 0
  set branch $source
  while 1 {
    build_feed core_clk_port_trial $branch $output_sinks 2 BUFx12_ASAP7_75t_L
    estimate_all
    set arrival [mean_arrival [feed_reference_pins $output_sinks] $corner]
    remove_feed core_clk_port_trial $output_sinks
    if {$arrival > [dict get $targets output] - 40.0 || $root_stages >= 12} break
    incr root_stages
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] core_clk_port_root_$root_stages]
    set net [odb::dbNet_create $block core_clk_port_root_net_$root_stages]
    $net setSigType CLOCK
    place_at $buffer $rx $ry
    [input_iterm $buffer] connect $branch
    [output_iterm $buffer] connect $net
    set branch $net
  }
  utl::report "port branch: $root_stages root delay buffers"

  # Feeds: gates first, then their valid and ready registers
  foreach side {output ingress} {
    set gate_net [tune_feed core_clk_port_$side $branch [dict get $sinks $side] \
      [dict get $targets $side] $corner 90.0 6]
    tune_feed core_clk_port_${side}_flags $gate_net [dict get $sinks ${side}_flags] \
      [dict get $targets ${side}_flags] $corner 90.0 6
  }
}

# Routed and extracted, the session times every net on its wiring
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  sta::worst_slack_cmd max
}

# Each feed is brought to the register mean on its extracted wiring by
# the threshold voltage of its stages, which keeps every footprint and so
# every wire. Gates' feeds go first, since the valid and ready registers
# hang from them. Stages are swapped from the last one back, while each
# swap brings the feed nearer.
proc tune_port_branch {corner} {
  set block [ord::get_db_block]
  foreach feed {output ingress output_flags ingress_flags} {
    set name core_clk_port_$feed
    set stages {}
    for {set stage 1} {[set buffer [$block findInst ${name}_$stage]] ne "NULL"} {incr stage} {
      set stages [linsert $stages 0 $buffer]
    }
    set loads [lmap iterm [[$block findNet ${name}_net_[llength $stages]] getITerms] \
      {expr {[$iterm isInputSignal] && ![string match core_clk_port* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    set pins {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend pins {*}[gated_clock_pins $inst]
      } else {
        lappend pins [sta_pin $iterm]
      }
    }
    set error [expr {[mean_arrival $pins $corner] - [mean_clock_arrival core_clk $corner]}]
    set before $error
    set flavor [expr {$error > 0 ? "SL" : "R"}]
    set swapped 0
    foreach buffer $stages {
      set old [$buffer getMaster]
      $buffer swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} [$old getName] _$flavor]]
      sta::worst_slack_cmd max
      set trial [expr {[mean_arrival $pins $corner] - [mean_clock_arrival core_clk $corner]}]
      if {abs($trial) >= abs($error)} {
        $buffer swapMaster $old
        sta::worst_slack_cmd max
        break
      }
      set error $trial
      incr swapped
    }
    utl::report [format "port branch: %s %.1f ps from the register mean, %.1f ps after %d stages in %s" \
      $feed $before $error $swapped [expr {$flavor eq "SL" ? "SLVT" : "RVT"}]]
  }
}

# A second round of edits on the routed branch: every cell now counts as
# old, and the global router starts afresh from the routed wiring. The
# wire estimate that built the branch has since seen the trim's swaps,
# which the resizer's next edit would stop on (EST-0104), so it is made
# once more before the extraction is read again.
proc fix_resume {spef} {
  set ::fix_old_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::fix_old_insts [$inst getName] 1
  }
  set ::fix_new_insts {}
  set ::fix_touched_nets {}
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  global_route -start_incremental
  read_sdc constraints/lpm_top/func.sdc
  derate_single_view_partitions
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  utl::report [format "fix: branch routed, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}
