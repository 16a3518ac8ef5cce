# lpm_bank fix stage: the finish stage's final database, edited on that
# stage's extraction and routed again (flow/common/backend_fix.tcl), written
# as 7_fix.odb and its DEF
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
source flow/common/backend_clock.tcl
source flow/common/backend_fix.tcl
fix_open

# Port registers about their mean (specification, Bank clock tree)
# The tree builder hangs the bank's few ungated control registers on leaves
# below a chain of delay buffers, balanced coarsely against the gated
# registers. Port registers more than 25 ps after the mean at SS (5 ps inside
# the specification's 30) are brought in: the clock buffers above them that
# clock no other port register take their SLVT twins, and so do the
# registers. Both keep every footprint and wire.
set late_limit 25.0
set arrivals [functional_port_arrivals core_clk slow]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set late {}
set early {}
dict for {name time} $arrivals {
  if {$time - $mean > $late_limit} { lappend late $name }
  if {$mean - $time > 30.0} { lappend early $name }
}
utl::report [format "fix: %d port registers, mean %.1f ps at SS, %d more than %.1f ps late, %d more than 30 ps early" \
  [dict size $arrivals] $mean [llength $late] $late_limit [llength $early]]
if {[llength $early]} {
  error "fix: port registers early of the mean by more than 30 ps, which this stage does not mend: $early"
}

if {[llength $late]} {
  set buffers [private_clock_buffers $late $arrivals]
  set swapped 0
  foreach inst [concat $buffers [lmap name $late {[ord::get_db_block] findInst $name}]] {
    incr swapped [swap_to_vt $inst SL]
  }
  if {!$swapped} {
    error "fix: [llength $late] late port registers, but no clock buffer or register of theirs can take SLVT"
  }
  set arrivals [functional_port_arrivals core_clk slow]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst 0.0
  dict for {name time} $arrivals { set worst [expr {max($worst, abs($time - $mean))}] }
  utl::report [format "fix: after the swaps, port registers within %.1f ps of their mean %.1f ps at SS" $worst $mean]

  # Setup on the registers brought in
  # Their input paths were padded with hold buffers for the late clock and
  # lose setup to the earlier one. Where a path is left under 1 ps of setup,
  # the hold buffer that drives the register's data pin comes out, if the
  # path keeps 1 ps of hold without it.
  set short {}
  foreach name $late {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {D SI}} continue
      set pin [sta_pin $iterm]
      set setup [endpoint_slack $pin max]
      if {$setup < 1.0} { lappend short [list $pin $setup] }
    }
  }
  set removed 0
  foreach entry $short {
    lassign $entry pin setup
    set name [get_full_name $pin]
    if {[remove_hold_buffer_before $pin 1.0]} {
      incr removed
      utl::report [format "fix: setup at %s was %.1f ps, hold buffer before it removed" $name $setup]
    } elseif {$setup < 0.0} {
      error [format "fix: setup at %s is %.1f ps and no hold buffer before it can come out" $name $setup]
    } else {
      utl::report [format "fix: setup at %s is %.1f ps, no hold buffer removed" $name $setup]
    }
  }
  utl::report "fix: [llength $short] data pins of the late registers under 1 ps of setup, $removed hold buffers removed"
}

fix_route
fix_close
