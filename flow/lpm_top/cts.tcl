# lpm_top clock trees for core_clk and ring_clk, block clocks lined up with
# the registers they talk to, then timing repair at both corners
source flow/common/platform.tcl
source flow/common/backend_clock.tcl
source flow/common/backend_reports.tcl
source flow/lpm_top/backend_clock.tcl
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
join_regions
detailed_placement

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
join_regions
detailed_placement
estimate_parasitics -placement

# Block clocks
# A partition's registers are clocked its view's insertion delay after its
# pin, so its pin is fed that much ahead of the top registers that talk to
# it. The default table is clocked 70 ps ahead of its registers, which holds
# its inputs (50 ps hold) and gives its read path the time.
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
derate_single_view_partitions
set sram_clock_lead 70
set stage_delay 25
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
  hang_block_clock $iterm $candidates $target BUFx12_ASAP7_75t_L 60.0 $stage_delay
}
join_regions
detailed_placement
estimate_parasitics -placement

# Where each block clock pin landed against its target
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
repair_timing -hold -hold_margin 6 -max_buffer_percent 40 -verbose
unset_dont_use $slower_buffers
join_regions
detailed_placement

# Both checks once more on the legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -verbose
set_dont_use $slower_buffers
repair_timing -hold -hold_margin 4 -max_buffer_percent 40 -verbose
unset_dont_use $slower_buffers
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report cts

save_stage cts
