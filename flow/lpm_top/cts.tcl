# lpm_top clock trees for core_clk and ring_clk, block clocks lined up with
# the registers they talk to, then timing repair at both corners
source flow/common/platform.tcl
source flow/common/backend_clock.tcl
source flow/common/backend_reports.tcl
source flow/lpm_top/backend_clock.tcl
source flow/lpm_top/backend_legalize.tcl
open_stage place
read_sdc constraints/$level/func.sdc
derate_single_view_partitions
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The top's long wires and its trunks run on M4 to M7, so both are estimated
# with M5's resistance.
set_wire_rc -signal -layer M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Block clock pins
# The tree builder would give the partitions and the default table a tree
# of their own, balanced apart from the registers. They are taken off the
# clock net here and fed from the register tree afterwards.
set block_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "core_clk"} continue
    lappend block_clock_pins $iterm
    $iterm disconnect
  }
}

# Port buffers
# Both clock ports get a buffer on their pin, so that the wire from the pin
# to the tree is driven by the tree, and the partitions can be fed from the
# root.
buffer_clock_port core_clk BUFx16f_ASAP7_75t_L
buffer_clock_port ring_clk BUFx16f_ASAP7_75t_L
legalize

# Clock gates
# The wrapper's ICGx1 drives the root wire of its gated tree with a slew of
# 150 ps, and that tree came out 100 ps slower than the rest. The gates are
# sized up to ICGx5 in LVT before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Trees
# BUFx4 to BUFx12, all LVT like the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaves
# The tree builder's grid ignores the partitions, so some leaves land inside
# them and legalizing moves them far from their registers. No leaf drives
# registers more than 25 um apart or more than 14 of them, and each gate
# stands between its registers and its driver.
split_leaves 25 14
settle_gates
legalize
estimate_parasitics -placement

# Register tree delay
# The partitions' views put their registers 243 ps (banks) and 319 ps
# (result) after their clock pins at the slow corner, and a chain to the far
# bank's pin takes about 280 ps from the root. The top's registers are
# clocked 470 ps after the root, so that every partition's registers can be
# lined up with them, bank 3's within 50 ps.
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
derate_single_view_partitions
estimate_parasitics -placement
set register_tree_target 470.0
delay_register_tree core_clk slow $register_tree_target BUFx12_ASAP7_75t_L 12
legalize
estimate_parasitics -placement

# Balance
# Late leaves that clock port registers are fed afresh from an earlier tree
# net, then leaves more than 10 ps ahead of the mean get a buffer in front,
# so that the port registers stand within the specification's 30 ps of the
# mean.
rehang_late_port_leaves slow 15
legalize
estimate_parasitics -placement
delay_early_leaves slow 10 BUFx2_ASAP7_75t_L
legalize
estimate_parasitics -placement

# Block clocks
# A partition's registers are clocked its view's insertion delay after its
# pin, so its pin is fed that much ahead of the top registers that talk to
# it. The default table is clocked 70 ps ahead of its registers, which holds
# its inputs (50 ps hold) and gives its read path the time.
sta::worst_slack_cmd max
set sram_clock_lead 70
set stage_delay 40
set candidates {}
foreach entry [tree_nets [[$block findBTerm core_clk] getNet]] {
  set net [lindex $entry 0]
  set driver [net_driver_iterm $net]
  if {$driver eq "NULL" || [drives_gate $net]} continue
  lappend candidates [list $net [clock_arrival_at [sta_pin $driver] slow]]
}
set block_targets {}
foreach iterm $block_clock_pins {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  lassign [talking_register_arrival $inst slow] arrival count
  if {$arrival eq ""} {
    set arrival [mean_clock_arrival core_clk slow]
    set count 0
  }
  if {$master in $macro_masters} {
    set insertion $sram_clock_lead
  } else {
    set insertion [view_insertion $master slow [[$iterm getMTerm] getName]]
  }
  set target [expr {$arrival - $insertion}]
  dict set block_targets [$inst getName] [list $target $arrival $insertion $count]
  utl::report [format "block clock: %s talks to %d registers at %.1f ps, insertion %.1f ps, pin target %.1f ps" \
    [$inst getName] $count $arrival $insertion $target]
}

# Each chain ends in a buffer sized for its pin: a placed abstract has its
# whole clock net on the pin (185 fF for lpm_result), a routed one a few fF.
# A chain that lands more than 10 ps off its target is built once more
# with the error taken off the target.
proc hang_all {iterms targets candidates stage_delay} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set target [dict get $targets [$inst getName]]
    set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    set last [expr {[get_property $lib_pin capacitance] > 30.0 ? "BUFx24_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L"}]
    hang_block_clock $iterm $candidates $target BUFx16f_ASAP7_75t_L $last 90.0 $stage_delay
  }
  legalize
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
set hang_targets [dict map {name entry} $block_targets {lindex $entry 0}]
hang_all $block_clock_pins $hang_targets $candidates $stage_delay
set corrected {}
foreach iterm $block_clock_pins {
  set name [[$iterm getInst] getName]
  set target [lindex [dict get $block_targets $name] 0]
  set error [expr {[clock_arrival_at [sta_pin $iterm] slow] - $target}]
  if {abs($error) > 10.0} {
    unhang_block_clock $iterm
    dict set hang_targets $name [expr {$target - $error}]
    lappend corrected $iterm
  }
}
if {[llength $corrected]} {
  hang_all $corrected $hang_targets $candidates $stage_delay
}
# Where each block clock pin landed against its target
file mkdir $build_dir/reports
sta::worst_slack_cmd max
set record [open $build_dir/reports/cts_blocks.txt w]
foreach iterm $block_clock_pins {
  set name [[$iterm getInst] getName]
  lassign [dict get $block_targets $name] target arrival insertion count
  set landed [clock_arrival_at [sta_pin $iterm] slow]
  puts $record [format "%-20s pin %.1f ps, target %.1f ps (registers %.1f, insertion %.1f), off by %.1f" \
    $name $landed $target $arrival $insertion [expr {$landed - $target}]]
}
close $record
puts [exec cat $build_dir/reports/cts_blocks.txt]
stage_report cts_tree

# Timing repair
# The port budgets follow the tree's mean latency, so the SDC is read again
# now that the tree is complete.
read_sdc constraints/$level/func.sdc
derate_single_view_partitions
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -verbose

# Hold buffers are SLVT only, for their small ratio of slow to fast delay.
set slower_buffers [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_R}]
set_dont_use $slower_buffers
repair_hold_buffers -hold_margin 6 -max_buffer_percent 40 -verbose
unset_dont_use $slower_buffers
legalize

# Both checks once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -verbose
set_dont_use $slower_buffers
repair_hold_buffers -hold_margin 4 -max_buffer_percent 40 -verbose
unset_dont_use $slower_buffers
legalize
check_placement -verbose
estimate_parasitics -placement
stage_report cts

save_stage cts
