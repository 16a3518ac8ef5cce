# Clock tree of one level at one corner, against the specification's budgets
source checks/timing_session.tcl

# Bars, in ps: the specification's 30 ps for port registers, and the 70 ps
# that its level boundary budget leaves between the levels' mean arrivals
# (1000 - 200 - 500 - 200 - 30 setup uncertainty)
set port_limit [expr {[info exists ::env(CHECK_PORT_LIMIT)] ? $::env(CHECK_PORT_LIMIT) : 30.0}]
set level_limit 70.0

set report [open $report_dir/${level}_$corner.txt w]
puts $report "clock tree of $level at $corner, partition copies: [expr {[llength $copies] ? [join $copies] : "none"}]"
puts $report "insertion delay and skew are counted at register clock pins (macros and clock gates left out)"
puts $report "the specification states no insertion-delay or whole-tree skew budget, so both are reported and not judged"

proc judge {ok line} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts $::report "$verdict $line"
  puts "CHECK $verdict $line"
}

if {!$::clock_tree_built} {
  judge 0 "$level at $corner has no clock tree (ideal clocks)"
  close $report
  exit 0
}

# Port registers
# The bound holds in the functional mode for the registers behind the
# functional ports (specification, Port registers). The scan ports are timed
# in the shift mode only and reach the partitions' chain ends directly, so
# their registers are reported and not bound. The top's reset pins are
# asynchronous and enter through synchronizers.
proc registers_behind {ports} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
  }
  set found {}
  foreach pin [concat \
      [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
      [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
    if {[$pin instance] eq "NULL"} continue
    dict set found [get_full_name [$pin instance]] 1
  }
  return $found
}
set unbound_patterns {scan_*}
if {$level eq "lpm_top"} { lappend unbound_patterns core_rst_n ring_rst_n }
set bound_ports {}
set scan_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_name $port]
  set unbound 0
  foreach pattern $unbound_patterns {
    if {[string match $pattern $name]} { set unbound 1 }
  }
  if {!$unbound} {
    lappend bound_ports $port
  } elseif {[string match scan_* $name]} {
    lappend scan_ports $port
  }
}
set port_registers [registers_behind $bound_ports]
set scan_registers [registers_behind $scan_ports]
puts $report "bound: registers behind [llength $bound_ports] functional ports; reported only: registers behind [llength $scan_ports] scan ports"

set macros {fakeram_256x128 fakeram7_256x34}
set latencies [::clock_arrival::latencies $macros]
if {![dict size $latencies]} {
  judge 0 "$level at $corner: no register has a propagated clock"
}
dict for {clock pins} $latencies {
  set times {}
  set port_times {}
  set scan_times {}
  set groups {}
  set port_groups {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set name [get_full_name [$pin instance]]
    lappend times $time
    dict lappend groups [owner $name] $time
    if {[dict exists $port_registers $name]} {
      lappend port_times $time
      dict lappend port_groups [owner $name] $time
    } elseif {[dict exists $scan_registers $name]} {
      lappend scan_times $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts $report [format "%s %s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $corner $clock [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]

  # Port budgets count from the mean arrival at the port registers
  # themselves, so each port register is held to that mean.
  set offset 0.0
  set port_mean 0.0
  if {[llength $port_times]} {
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
  }
  foreach time $port_times {
    set offset [expr {max($offset, abs($time - $port_mean))}]
  }
  judge [expr {[llength $port_times] && $offset <= $port_limit}] [format "%s %s %s port registers (%d) within %.1f ps of their mean %.1f, limit %.1f" \
    $level $corner $clock [llength $port_times] $offset $port_mean $port_limit]
  if {[llength $scan_times] && [llength $port_times]} {
    puts $report [format "  scan port registers (%d, not bound): %.1f to %+.1f ps from the port registers' mean" \
      [llength $scan_times] [expr {[tcl::mathfunc::min {*}$scan_times] - $port_mean}] \
      [expr {[tcl::mathfunc::max {*}$scan_times] - $port_mean}]]
  }
  # Where the port registers stand, by the level that holds them
  dict for {group values} $port_groups {
    puts $report [format "  port registers in %-10s %4d, %.1f to %.1f ps, %.1f to %+.1f ps from their mean" \
      $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::min {*}$values] - $port_mean}] [expr {[tcl::mathfunc::max {*}$values] - $port_mean}]]
  }

  # Levels against the top's own registers
  if {[llength $copies] && [dict exists $groups $level]} {
    set own [dict get $groups $level]
    set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
    dict for {group values} $groups {
      set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "  %-10s %5d registers, insertion delay %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $group_mean \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
      if {$group eq $level} continue
      judge [expr {abs($group_mean - $own_mean) <= $level_limit}] [format "%s %s %s mean arrival %.1f ps from the top's own %.1f, limit %.1f" \
        $group $corner $clock $group_mean $own_mean $level_limit]
    }
  }
}

# Clock slew
# Limits from the constraints as read: a clock-path limit per clock, else a
# design-wide one. Liberty's own pin limits are sign-off's electrical check.
set sdc_copy $report_dir/${level}_$corner.sdc
write_sdc -no_timestamp $sdc_copy
set design_limit ""
set clock_limits {}
foreach line [split [exec cat $sdc_copy] \n] {
  if {[regexp {^set_max_transition -clock_path ([0-9.]+) \[get_clocks \{(.*)\}\]} $line -> value names]} {
    foreach name $names { dict set clock_limits $name $value }
  } elseif {[regexp {^set_max_transition ([0-9.]+) \[current_design\]} $line -> value]} {
    set design_limit $value
  }
}
if {[dict size $clock_limits]} {
  puts $report "SDC clock-path slew limits: $clock_limits"
} else {
  puts $report "the SDC sets no max transition for clock paths"
}
if {$design_limit ne ""} {
  puts $report "SDC design-wide max transition $design_limit ps, which binds clock pins too"
}

if {[info exists ::env(CHECK_SLEW)] && $::env(CHECK_SLEW)} {
  set worst {}
  set tree_pins 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set limit $design_limit
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $clock_limits $name]} {
        set value [dict get $clock_limits $name]
        set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
      }
    }
    set key [expr {$limit eq "" ? "none" : $limit}]
    if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slew [get_full_name $pin]]
    }
  }
  puts $report "$tree_pins pins in the clock network"
  dict for {limit entry} $worst {
    lassign $entry slew pin
    if {$limit eq "none"} {
      judge 1 [format "%s %s clock slew %.1f ps at %s, no SDC limit binds these pins" $level $corner $slew $pin]
    } else {
      judge [expr {$slew <= $limit}] [format "%s %s clock slew %.1f ps at %s, limit %.1f" $level $corner $slew $pin $limit]
    }
  }
}
close $report
