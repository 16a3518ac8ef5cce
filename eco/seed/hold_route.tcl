# Detailed route of the listed nets alone, every other net's wires kept (HOLD_NETS, HOLD_WORK, HOLD_INPUT_DB unless a block is open, HOLD_OUTPUT_DB optional)
if {![info exists ::platform_dir]} {
  source flow/common/platform.tcl
}
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(HOLD_INPUT_DB)
}
set hold_block [ord::get_db_block]
set hold_work $::env(HOLD_WORK)
file mkdir $hold_work
set hold_start [clock milliseconds]
proc hold_note {text} {
  puts "hold: $text"
  set handle [open $::hold_work/summary.txt a]
  puts $handle $text
  close $handle
}
close [open $hold_work/summary.txt w]

# Nets to route
# Every regular net with two terminals or more and no wire must be listed,
# since the scratch session routes nothing else.
set hold_listed [dict create]
set handle [open $::env(HOLD_NETS)]
foreach name [split [read $handle] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$hold_block findNet $name]
  if {$net eq "NULL"} {
    error "hold: listed net $name is not in the database"
  }
  dict set hold_listed $name $net
}
close $handle
set unlisted {}
foreach net [$hold_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL" || [dict exists $hold_listed [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unlisted [$net getName]
  }
}
if {[llength $unlisted]} {
  error "hold: [llength $unlisted] nets have pins and no wire but are not listed, first [lrange $unlisted 0 4]"
}
set rewired 0
dict for {name net} $hold_listed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}

# Markers of the start
# check_drc finds markers on a signed-off block that the router's own count
# leaves out (corner spacing at a short parallel run, end-of-line keep-out),
# so the held route is judged by the markers that it adds. Both checks cover
# the listed nets' guides widened by 3 um, as the scratch session's window
# does; the whole block took 14 GB and two minutes on the bank.
proc hold_markers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  lmap marker [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    string trim [regsub -all {\s+} $marker " "]
  }
}
set margin [expr {3 * [$hold_block getDbUnitsPerMicron]}]
set die [$hold_block getDieArea]
set check_box [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]]
dict for {name net} $hold_listed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set check_box [list [expr {min([lindex $check_box 0], [$box xMin] - $margin)}] \
                        [expr {min([lindex $check_box 1], [$box yMin] - $margin)}] \
                        [expr {max([lindex $check_box 2], [$box xMax] + $margin)}] \
                        [expr {max([lindex $check_box 3], [$box yMax] + $margin)}]]
  }
}
set check_box [list [expr {max([lindex $check_box 0], [$die xMin])}] [expr {max([lindex $check_box 1], [$die yMin])}] \
                    [expr {min([lindex $check_box 2], [$die xMax])}] [expr {min([lindex $check_box 3], [$die yMax])}]]
if {[lindex $check_box 0] >= [lindex $check_box 2]} {
  set check_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
proc hold_check {report} {
  file delete $report
  write_db $::hold_work/check.odb
  if {[catch {exec env HOLD_CHECK_DB=$::hold_work/check.odb HOLD_CHECK_BOX=$::check_box HOLD_CHECK_RPT=$report \
        openroad -exit -no_init -threads [ord::thread_count] eco/seed/hold_check.tcl > $report.log 2>@1} message]} {
    error "hold: check_drc failed ($report.log): $message"
  }
  file delete $::hold_work/check.odb
}
hold_check $hold_work/start_drc.rpt
set start_markers [dict create]
foreach marker [hold_markers $hold_work/start_drc.rpt] { dict set start_markers $marker 1 }
hold_note "check_drc on the start in {$check_box}: [dict size $start_markers] violations"

# Held nets that the edit meets
# A new cell can stand under an existing wire, whose M2 then meets the
# cell's M2 pin bar, and a listed net's pin can meet a held wire. The
# scratch session cannot move a held wire, so every other net that a start
# marker names beside a cell or a listed net is unrouted and routed again
# too. These nets are written to HOLD_BEYOND as routed beyond the edit.
set beyond [dict create]
dict for {marker value} $start_markers {
  if {![regexp {srcs: (.*?) bbox} $marker -> sources]} {
    error "hold: a start marker has no sources: $marker"
  }
  set meets 0
  set others {}
  foreach source [split $sources " "] {
    if {[string match inst:* $source]} {
      set meets 1
    } elseif {[string match net:* $source]} {
      set name [string range $source 4 end]
      if {[dict exists $hold_listed $name]} {
        set meets 1
      } else {
        lappend others $name
      }
    }
  }
  if {!$meets} continue
  foreach name $others {
    set net [$hold_block findNet $name]
    if {$net eq "NULL"} {
      error "hold: start marker names net $name, which is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set beyond $name $net
  }
}
hold_note "held nets that a start marker names beside a new cell or a listed pin, routed again beyond the edit: [dict size $beyond]"

# Held nets over the new cells (HOLD_NEAR_CELLS, HOLD_NEAR_LAYERS)
# A held wire on a layer of the new cells' pins over a new cell leaves the
# router no room to reach the pins, though no start marker names it. Such
# nets are unrouted too, clock nets excepted, and written to HOLD_BEYOND
# with the others.
if {[info exists ::env(HOLD_NEAR_CELLS)]} {
  set handle [open $::env(HOLD_NEAR_CELLS)]
  set box_handle [open $hold_work/near_boxes.txt w]
  set near_cells 0
  set dbu [$hold_block getDbUnitsPerMicron]
  foreach name [split [read $handle] \n] {
    set name [string trim $name]
    if {$name eq ""} continue
    set inst [$hold_block findInst $name]
    if {$inst eq "NULL"} {
      error "hold: new cell $name is not in the database"
    }
    set box [$inst getBBox]
    puts $box_handle [list $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr near_cells
  }
  close $handle
  close $box_handle
  write_def $hold_work/near.def
  if {[catch {exec python3 eco/seed/near_nets.py $hold_work/near.def $hold_work/near_boxes.txt \
        {*}$::env(HOLD_NEAR_LAYERS) > $hold_work/near_nets.txt} message]} {
    error "hold: near_nets.py failed: $message"
  }
  file delete $hold_work/near.def
  set near 0
  set near_clock 0
  set handle [open $hold_work/near_nets.txt]
  foreach name [split [read $handle] \n] {
    if {$name eq "" || [dict exists $hold_listed $name] || [dict exists $beyond $name]} continue
    set net [$hold_block findNet $name]
    if {$net eq "NULL"} {
      error "hold: near_nets.py names net $name, which is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* $name]}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} {
      incr near_clock
      continue
    }
    dict set beyond $name $net
    incr near
  }
  close $handle
  hold_note "held nets with wires on $::env(HOLD_NEAR_LAYERS) over the $near_cells new cells, routed again beyond the edit: $near ($near_clock clock nets left held)"
}
dict for {name net} $beyond {
  odb::dbWire_destroy [$net getWire]
  dict set hold_listed $name $net
}
if {[info exists ::env(HOLD_BEYOND)]} {
  set handle [open $::env(HOLD_BEYOND) w]
  foreach name [lsort [dict keys $beyond]] { puts $handle $name }
  close $handle
}
hold_note "held nets routed again beyond the edit, in all: [dict size $beyond]"

set handle [open $hold_work/nets.txt w]
puts -nonewline $handle [join [dict keys $hold_listed] \n]\n
close $handle
hold_note "nets listed: [dict size $hold_listed], of which $rewired still had wires and lost them"
write_def $hold_work/start.def

# Guides
# The listed nets' own guides go to the scratch session where every one of
# them has guides, since the input's global route saw every net and knew the
# clocks. Otherwise the scratch session routes them globally itself.
set unguided {}
set handle [open $hold_work/guides.txt w]
dict for {name net} $hold_listed {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    lappend unguided $name
  }
  foreach guide $guides {
    set box [$guide getBox]
    puts $handle [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
}
close $handle
if {[llength $unguided]} {
  file delete $hold_work/guides.txt
  hold_note "[llength $unguided] listed nets have no guides, so the scratch session routes the listed nets globally"
}

# Scratch session
# The scratch session reads the design from the DEF: odb's own database
# crashed the router once nets had been made special in it. Liberty is not
# needed there, so one corner is read.
set scratch_start [clock milliseconds]
if {[catch {exec env HOLD_WORK=$hold_work HOLD_NETS=$hold_work/nets.txt CORNERS=slow \
      openroad -exit -no_init -threads [ord::thread_count] eco/seed/hold_scratch.tcl \
      > $hold_work/scratch.log 2>@1} message]} {
  set lines [split [exec tail -n 30 $hold_work/scratch.log] \n]
  puts [join [lsearch -all -inline -regexp $lines {ERROR|Error|DRT-1231}] \n]
  # A pin without an access point: nothing else is unrouted. The scratch
  # session runs again with the router's dump of its workers over the
  # pin's window in the round that stopped, and each dumped worker is run
  # again alone, so that the router's own account of the window can be
  # read. Its pin-access debug (-pa) draws only in the GUI and waits there
  # for input, so it cannot serve a batch stage.
  set log [exec cat $hold_work/scratch.log]
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
    set round 0
    foreach {match number} [regexp -all -inline {Start (\d+)(?:st|nd|rd|th) [a-z ]*iteration} $log] {
      set round $number
    }
    set slash [string last / $pin]
    set inst [$hold_block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "hold: DRT-1231 on $pin, whose instance is not in the database ($hold_work/scratch.log)"
    }
    set box [$inst getBBox]
    set reach [$hold_block getDbUnitsPerMicron]
    set window [list [expr {max(0, [$box xMin] - $reach)}] [expr {max(0, [$box yMin] - $reach)}] \
                     [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set listed [expr {$net ne "NULL" && [dict exists $hold_listed [$net getName]]}]
    file delete -force $hold_work/pin_debug
    file mkdir $hold_work/pin_debug
    catch {exec env HOLD_WORK=$hold_work HOLD_NETS=$hold_work/nets.txt CORNERS=slow \
      HOLD_DEBUG_BOX=$window HOLD_DEBUG_ROUND=$round \
      openroad -exit -no_init -threads [ord::thread_count] eco/seed/hold_scratch.tcl \
      > $hold_work/pin_debug.log 2>@1}
    set replays 0
    foreach worker [glob -nocomplain -type d $hold_work/pin_debug/*] {
      set handle [open $hold_work/pin_replay.tcl w]
      puts $handle "detailed_route_run_worker -dump_dir $hold_work/pin_debug -worker_dir [file tail $worker] -drc_rpt $worker/replay_drc.rpt"
      close $handle
      catch {exec openroad -exit -no_init -threads 1 $hold_work/pin_replay.tcl > $worker/replay.log 2>@1}
      incr replays
    }
    error "hold: DRT-1231 on $pin (net [expr {$net eq "NULL" ? "none" : [$net getName]}], listed $listed) in round $round;\
      the router's workers over {$window} are dumped in $hold_work/pin_debug ($replays run again alone, replay.log in each)"
  }
  error "hold: scratch session failed ($hold_work/scratch.log): $message"
}
hold_note [format "scratch session: %.0f s" [expr {([clock milliseconds] - $scratch_start) / 1000.0}]]

# Splice
# The listed nets' wiring from the scratch DEF replaces theirs in the start
# DEF, so every other net keeps its text. read_def in floorplan mode gives
# each net in the patch the wire from the DEF and touches nothing else.
exec python3 eco/seed/splice_def.py splice $hold_work/start.def $hold_work/routed.def $hold_work/nets.txt \
  $hold_work/spliced.def $hold_work/patch.def
read_def -floorplan_initialize $hold_work/patch.def
write_def $hold_work/final.def
if {[catch {exec python3 eco/seed/splice_def.py compare $hold_work/spliced.def $hold_work/final.def \
      $hold_work/nets.txt} message]} {
  error "hold: the database differs from the spliced DEF: $message"
}
exec python3 eco/seed/rerouted.py $hold_work/start.def $hold_work/final.def $hold_work/nets.txt $hold_work/rerouted.txt
set handle [open $hold_work/rerouted.txt]
set rerouted [read $handle]
close $handle
hold_note [string trim $rerouted]
if {![regexp {beyond the edit 0; nets added 0, removed 0} $rerouted]} {
  error "hold: nets beyond the list were routed again ($hold_work/rerouted.txt)"
}

# New markers
# The router counts none of these, so another route of the same nets gives
# the same ones. They are listed for the deck's run rather than stopping
# the stage.
hold_check $hold_work/final_drc.rpt
set handle [open $hold_work/new_markers.txt w]
set new_markers 0
foreach marker [hold_markers $hold_work/final_drc.rpt] {
  if {![dict exists $start_markers $marker]} {
    puts $handle $marker
    incr new_markers
  }
}
close $handle
hold_note "check_drc on the result: $new_markers violations that the start does not have (new_markers.txt)"
hold_note [format "held route: %.0f s" [expr {([clock milliseconds] - $hold_start) / 1000.0}]]

if {[info exists ::env(HOLD_OUTPUT_DB)]} {
  write_db $::env(HOLD_OUTPUT_DB)
}
