# Member seed: detailed route of the touched nets on the edit stage's guides,
# then fill and supplies
source flow/common/platform.tcl
open_stage 1_edit
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

set summary [open $reports/seed_route.txt w]
set dbu [$block getDbUnitsPerMicron]

# Detailed route
# Two ways, chosen by SEED_ROUTE_MODE (plain unless set):
# - plain: the router runs on the whole database, where every untouched
#   net keeps its wires; it routes the touched nets and rips up a neighbour
#   only where a conflict stays. Every net whose wiring then differs from
#   the start's and that the edit did not touch is written to
#   seed_beyond_nets.txt, which the disturbance check counts and lists.
# - held: only the touched nets are routed, with the held nets that a new
#   cell or a touched pin meets: a scratch session holds every other wire
#   as a special wire (eco/seed/hold_route.tcl), and their wiring is
#   spliced back. On the bank's trial it routed no net beyond the edit
#   where a plain route ripped up 32, most of them clock nets. On the top's
#   route-stage trial it did not converge: with the held nets that start
#   markers name routed again too, 359 violations after seven rounds; with
#   every held net on M1 or M2 over a new cell as well, 2,356 violations in
#   round 0, 488 in rounds 8 and 9 and 373 in round 10, when it was
#   stopped. Most markers lay within 3 um of a new cell (runs/seed_eco.rst).
set route_mode [expr {[info exists ::env(SEED_ROUTE_MODE)] ? $::env(SEED_ROUTE_MODE) : "plain"}]
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$route_mode eq "held"} {
  set ::env(HOLD_NETS) $reports/seed_routed_nets.txt
  set ::env(HOLD_WORK) $build_dir/hold_route
  set ::env(HOLD_BEYOND) $reports/seed_beyond_nets.txt
  set ::env(HOLD_NEAR_CELLS) $reports/seed_new_cells.txt
  set ::env(HOLD_NEAR_LAYERS) "M1 M2"
  source eco/seed/hold_route.tcl
  set block [ord::get_db_block]
  puts $summary "held route: [exec cat $build_dir/hold_route/summary.txt]"
} elseif {$route_mode eq "plain"} {
  set work $build_dir/plain_route
  file delete -force $work
  file mkdir $work
  write_def $work/start.def
  # Nets whose wire meets a pin away from its access points
  # (flow/common/off_access.tcl) lose their wires and are routed afresh on
  # their guides, before the router starts: the base seed route stopped
  # with DRT-1231 in its round 2 on such a pin, whose 1.0 wire runs along
  # the pin's M2 bar into a gcell without an access point. They are routed
  # beyond the edit and listed as such. A clock net keeps its wires and is
  # named in the report.
  source flow/common/off_access.tcl
  set afresh_file [open $reports/seed_afresh_nets.txt w]
  set afresh {}
  foreach name [off_access_nets $block $reports/seed_off_access.txt] {
    set net [$block findNet $name]
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} {
      puts $summary "off access: clock net $name keeps its wires"
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      close $afresh_file
      error "seed: net $name meets a pin away from its access points and has no route guides to be routed afresh on"
    }
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    puts $afresh_file $name
    lappend afresh $name
  }
  close $afresh_file
  puts $summary "off access: [llength $afresh] nets routed afresh ([lindex [split [string trim [exec cat $reports/seed_off_access.txt]] \n] end])"
  write_db $work/start.odb
  set route_start [clock milliseconds]
  if {[catch {detailed_route -output_drc $reports/seed_route_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
    # A pin without an access point (DRT-1231): the router's workers over
    # the pin's window are dumped in a second session from the start, in
    # the round that stopped, and each is run again alone, so that the
    # router's own account of the window can be read before anything else
    # is unrouted.
    # The router's Tcl error names only the message's code; the pin and
    # the round are read from the stage's log, which the stage command
    # names in LOG.
    set log $message
    if {[string match *DRT-1231* $message] && [info exists ::env(LOG)] && [file readable $::env(LOG)]} {
      set handle [open $::env(LOG)]
      set log [read $handle]
      close $handle
    }
    if {[string match *DRT-1231* $message] && ![regexp {Pin (\S+) does not have access point} $log]} {
      error "seed: detailed route failed with DRT-1231, and no pin name was found in its message or in LOG ([expr {[info exists ::env(LOG)] ? $::env(LOG) : "not set"}])"
    }
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin] ||
        [regexp {Pin (\S+) does not have access point} $log -> pin]} {
      set round 0
      foreach {match number} [regexp -all -inline {Start (\d+)(?:st|nd|rd|th) [a-z ]*iteration} $log] {
        set round $number
      }
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "seed: DRT-1231 on $pin, whose instance is not in the database"
      }
      set box [$inst getBBox]
      set window [list [expr {max(0, [$box xMin] - $dbu)}] [expr {max(0, [$box yMin] - $dbu)}] \
                       [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
      set handle [open $work/pin_debug.tcl w]
      puts $handle "source flow/common/platform.tcl"
      puts $handle "read_db $work/start.odb"
      puts $handle "set_routing_layers -signal {$signal_layers} -clock {$clock_layers}"
      puts $handle "detailed_route_debug -dump_dr -iter $round -box {$window} -dump_dir $work/pin_debug"
      puts $handle "detailed_route -verbose 1"
      close $handle
      file mkdir $work/pin_debug
      catch {exec openroad -exit -no_init -threads [ord::thread_count] $work/pin_debug.tcl > $work/pin_debug.log 2>@1}
      set replays 0
      foreach worker [glob -nocomplain -type d $work/pin_debug/*] {
        set handle [open $work/pin_replay.tcl w]
        puts $handle "detailed_route_run_worker -dump_dir $work/pin_debug -worker_dir [file tail $worker] -drc_rpt $worker/replay_drc.rpt"
        close $handle
        catch {exec openroad -exit -no_init -threads 1 $work/pin_replay.tcl > $worker/replay.log 2>@1}
        incr replays
      }
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      set touched [expr {$net ne "NULL" && [lsearch -exact [split [exec cat $reports/seed_routed_nets.txt] \n] [$net getName]] >= 0}]
      error "seed: DRT-1231 on $pin (net [expr {$net eq "NULL" ? "none" : [$net getName]}], touched by the edit $touched) in round $round;\
        the router's workers over {$window} are dumped in $work/pin_debug ($replays run again alone, replay.log in each)"
    }
    error "seed: detailed route failed: $message"
  }
  set violations [drt::detailed_route_num_drvs]
  puts $summary [format "plain route: %.0f s, router violations %d" \
    [expr {([clock milliseconds] - $route_start) / 1000.0}] $violations]
  if {$violations > 0} {
    close $summary
    error "seed: the route left $violations violations ($reports/seed_route_drc.rpt)"
  }
  write_def $work/final.def
  exec python3 eco/seed/rerouted.py $work/start.def $work/final.def $reports/seed_routed_nets.txt $work/rerouted.txt
  set handle [open $work/rerouted.txt]
  set rerouted [read $handle]
  close $handle
  if {![regexp {nets added 0, removed 0} $rerouted]} {
    error "seed: the route added or removed nets ($work/rerouted.txt)"
  }
  set beyond [regexp -all -inline -line {^  beyond the edit (\S+)$} $rerouted]
  set handle [open $reports/seed_beyond_nets.txt w]
  set listed {}
  foreach {line name} $beyond { puts $handle $name ; dict set listed $name 1 }
  # A net routed afresh is beyond the edit even where its new wiring came
  # out as the old
  set same 0
  foreach name $afresh {
    if {![dict exists $listed $name]} { puts $handle $name ; incr same }
  }
  close $handle
  puts $summary "plain route: nets routed afresh whose wiring came out as the start's $same (listed beyond the edit too)"
  puts $summary "plain route: [lindex [split [string trim $rerouted] \n] 1]"
  file delete $work/start.odb
} else {
  error "seed: SEED_ROUTE_MODE $route_mode is neither plain nor held"
}

# Fill
# Fillers of every Vt, under a prefix of their own
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix SEED_FILLER_ $fillers
check_placement -verbose
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set empty [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
puts $summary [format "row area left empty after fill: %.3f um2" $empty]
close $summary
if {$empty > 0.001} {
  error "seed: rows are not filled, $empty um2 left"
}

# The database and DEF are written before any extraction, which would drop
# the router's patches
global_connect
save_stage 2_route
write_def $build_dir/2_route.def
