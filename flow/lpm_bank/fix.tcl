# lpm_bank eco stage: the finish stage's final database, edited and routed
# again (flow/common/backend_eco.tcl), written as 7_eco.odb and its DEF.
#
# Port registers about their mean (specification, Partition clock trees):
# the tree builder hung the bank's ungated control registers (chip and
# write enables, lookup_valid, reset_n) on two leaves below its delay
# buffers, which put ten of them 35 to 36 ps after the mean of the bank's
# 176 port registers at SS (finish stage's extraction), against 30 ps.
# The other port registers lie within 15 ps of it.
#
# The edits are fixed by name. They were chosen in a probe session on the
# finish stage's database and its extraction (not a committed check):
# - the five clock buffers private to those leaves take their SLVT twins,
#   which brought the ten to 27.2 ps of the mean, and cost setup on the
#   paths from slot_word and slot_write into the enables (-10.4 ps), whose
#   hold buffers had been sized for the late clock;
# - the ten registers take the SLVT scan flip-flop, whose setup time is
#   shorter (-7.6 ps left, at write_enable[3]);
# - on the three paths still under 1 ps of setup, the hold buffer next to
#   the register comes out: hold at FF read 13.1 to 16.1 ps on them, and
#   one such buffer is 16 to 20 ps of delay at SS.
# Every swap keeps its footprint and pins. The removals join two nets,
# which are routed again; the figures are the stage's report on a fresh
# extraction, and sign-off's.
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_eco.tcl

# The edits need no timing, so the stage reads no parasitics and no SDC
# before them. The SDC picks its reference pin for the port delays
# (at_mean_arrival) on the parasitics loaded when it is read, so it is read
# only after the closing extraction: read on none, it took a register 8 ps
# later at SS than the one that sign-off takes.
open_stage 6_final
set ::clock_tree_built 1
remove_fillers
set ::eco_old_insts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::eco_old_insts [$inst getName] 1
}
global_route -start_incremental
set_routing_layers -signal $::signal_layers -clock $::clock_layers

proc eco_bank_twin {name flavor} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the database"
  }
  set old [[$inst getMaster] getName]
  set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} $old _$flavor]]
  if {$twin eq "NULL" || ![regexp {_(L|R|SL)$} $old]} {
    error "eco: $name ($old) has no twin in $flavor"
  }
  $inst swapMaster $twin
  utl::report "eco: $name from $old to [$twin getName]"
}

# A buffer comes out: its loads join its input net, which is routed again
proc eco_bank_remove_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    error "eco: $name is not a buffer in the database"
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]]} {
    error "eco: $name drives a port"
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend loads [$iterm getInst]
  }
  foreach load $loads {
    foreach iterm [$load getITerms] {
      if {[$iterm getNet] eq $output_net} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend ::eco_touched_nets [$input_net getName]
  utl::report "eco: $name removed, its loads on [$input_net getName]"
}

foreach name {clkbuf_1_0__f_core_clk_regs clkbuf_1_1__f_core_clk_regs
              clkbuf_0_core_clk_regs clkbuf_regs_0_core_clk delaybuf_10_core_clk} {
  eco_bank_twin $name SL
}
foreach name {{u_slot/write_enable\[0\]$_SDFF_PN0_} {u_slot/write_enable\[1\]$_SDFF_PN0_}
              {u_slot/write_enable\[2\]$_SDFF_PN0_} {u_slot/write_enable\[3\]$_SDFF_PN0_}
              {u_slot/chip_enable\[0\]$_SDFF_PN0_} {u_slot/chip_enable\[1\]$_SDFF_PN0_}
              {u_slot/chip_enable\[2\]$_SDFF_PN0_} {u_slot/chip_enable\[3\]$_SDFF_PN0_}
              {u_slot/lookup_valid$_SDFF_PN0_} {reset_n$_DFF_P_}} {
  eco_bank_twin $name SL
}
# write_enable[3], write_enable[1] and chip_enable[1]
foreach name {hold2513 hold1760 hold1898} {
  eco_bank_remove_buffer $name
}

eco_route
eco_close

# Timing of the result on a fresh extraction, with the SDC read after it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build_dir/7_eco.spef
foreach corner $::corners {
  read_spef -corner $corner $::build_dir/7_eco.spef
}
read_sdc constraints/$::env(LEVEL)/func.sdc
stage_report eco
utl::report [format "eco: after the reroute, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count]]
