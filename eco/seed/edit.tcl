# Member seed (revision 1.1): the cone plan applied to a signed-off final
# database, the new cells placed beside the logic they join, the seed
# flip-flops on an ungated core_clk leaf and in a core scan chain, and the
# touched nets routed again globally
source flow/common/platform.tcl
read_db $::env(SEED_START)
prepare_design
remove_fillers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set record [open $reports/seed_edit.txt w]
proc note {text} {
  puts $::record $text
  puts "seed: $text"
}
source $::env(SEED_PLAN)

set old_insts [dict create]
foreach inst [$block getInsts] { dict set old_insts [$inst getName] 1 }
set touched [dict create]
# Supplies are special nets that the router never routes, so they are
# never touched.
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "seed: no instance $name in the start database" }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "seed_eco_[string map {/ _ \\ {} [ _ ] _ $ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# An input port reaches the core through its port buffer where it has one
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "seed: no port $name" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [output_net $inst Y]
    }
  }
  return $net
}

set new_nets [dict create]
set ties {}
proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    register { return [output_net [find_inst $name] QN] }
    pin { return [output_net [find_inst $name] $pin] }
    port { return [port_net $name] }
    constant {
      set master [$::db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $::block $master seed_eco_tie_[llength $::ties]]
      set net [odb::dbNet_create $::block seed_eco_tie_net_[llength $::ties]]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::ties $tie
      return $net
    }
  }
  error "seed: unknown reference $reference"
}

global_route -start_incremental

# Seed flip-flops
# Each is the scan twin of the netlist's flop. Clock, scan input and test
# enable are joined below.
set scan_enable [[$block findBTerm scan_en] getNet]
set seed_flops {}
foreach entry $plan_registers {
  lassign $entry kind name master
  if {$kind ne "new"} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    error "seed: register $name is a $master, which has no scan twin here"
  }
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  lappend seed_flops $flop
}
note "[llength $seed_flops] seed flip-flops created"

# Copied gates
set copied {}
foreach entry $plan_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach pair $pins {
    lassign $pair pin reference
    set net [resolve $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend copied $inst
}
note "[llength $copied] gates copied from the patched netlist"

# Rectification points: an old net takes the new source as its driver, and
# its old driver is left without a load
set emptied {}
foreach entry $plan_drives {
  lassign $entry name pin reference
  set driver [[find_inst $name] findITerm $pin]
  set net [$driver getNet]
  set source [resolve $reference]
  $driver disconnect
  lappend emptied [$driver getInst]
  foreach iterm [$source getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$source getBTerms] {
    error "seed: the rectification source [$source getName] is a port net"
  }
  dict for {key value} $new_nets {
    if {$value eq $source} { dict set new_nets $key $net }
  }
  dict unset touched [$source getName]
  odb::dbNet_destroy $source
  touch $net
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  note "rectification point [$net getName] now driven by $drivers, its old driver [[$driver getInst] getName] left without a load"
}

# Registers: a changed register's D pin moves to its new cone
set released {}
foreach entry $plan_registers {
  lassign $entry kind name master reference
  set flop [find_inst $name]
  set d [$flop findITerm D]
  set old [$d getNet]
  if {$kind eq "changed"} {
    $d disconnect
    lappend released $old
    touch $old
  }
  set net [resolve $reference]
  $d connect $net
  touch $net
}

# Sweep: gates that drive nothing any more go, back through their inputs.
# Registers, clock cells, blocks and tie cells of the start stay.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { return 0 }
    }
  }
  return 1
}
set removed {}
set work $emptied
foreach net $released {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend work [$iterm getInst] }
  }
}
while {[llength $work]} {
  set inst [lindex $work 0]
  set work [lrange $work 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0} continue
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]] || ![drives_nothing $inst]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
  }
  if {$clocked || [$inst isDoNotTouch]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isInputSignal]} { lappend inputs $net }
    touch $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend work [$iterm getInst] }
    }
  }
}
note "[llength $removed] gates swept that drove nothing after the change"
foreach name $removed { puts $record "  removed $name" }

# Places
# Each new cell starts at the mean of the placed cells and pins that it
# connects to; the legalizer then moves only the new cells.
set new_insts [concat $seed_flops $copied $ties]
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} continue
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || ![$owner isPlaced]} continue
        lassign [pin_center $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} { error "seed: [$inst getName] has no placed neighbour" }
}

# A mean that falls on a partition or in the notch moves to the nearest
# point beside it, since the legalizer searches only a few rows around.
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round(($block_halo + 1.0) * $dbu)}]
  lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
lassign $notch_corner notch_x notch_y
set die [$block getDieArea]
lappend keep_out [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
set core [$block getCoreArea]
proc blocked_at {x y} {
  foreach box $::keep_out {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return $box }
  }
  return {}
}
proc snap_off_blocks {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set snapped 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    for {set step 0} {$step < 4} {incr step} {
      set box [blocked_at $x $y]
      if {![llength $box]} break
      lassign $box x1 y1 x2 y2
      set best {}
      foreach spot [list [list [expr {$x1 - 1}] $y] [list [expr {$x2 + 1}] $y] [list $x [expr {$y1 - 1}]] [list $x [expr {$y2 + 1}]]] {
        lassign $spot sx sy
        if {$sx < [$core xMin] || $sx > [$core xMax] || $sy < [$core yMin] || $sy > [$core yMax]} continue
        set far [expr {abs($sx - $x) + abs($sy - $y)}]
        if {![llength $best] || $far < [lindex $best 2]} { set best [list $sx $sy $far] }
      }
      if {![llength $best]} break
      lassign $best x y
    }
    if {[llength [blocked_at $x $y]]} { error "seed: no free spot near [$inst getName]" }
    if {[list $x $y] ne [$inst getLocation]} {
      $inst setLocation $x $y
      incr snapped
    }
  }
  return $snapped
}
set snapped [snap_off_blocks $new_insts]
note "$snapped new cells moved off a partition or the notch before legalization"

# Routing room
# A new cell whose start lies in a 5 um tile whose signal wires already
# fill more than 60% of the tracks of M2, M3 or M4 (the start's wiring,
# eco/seed/tile_usage.py) moves to the nearest tile that is at most 50%
# full, within 20 um, counting 3% for each new cell already there (else
# to the least full there, if 10 points below its own). On the top's trial
# the means of 25 new cells fell in the die's fullest tiles (74 to 80%),
# under the result partition, and the router could not reach their pins
# there (runs/seed_eco.rst).
set tile_um 5.0
set use_limit 0.6
set use_target 0.5
set cell_use 0.03
set tech [$db getTech]
set pitches {}
foreach name {M2 M3 M4} {
  set layer [$tech findLayer $name]
  set pitch [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
  lappend pitches "$name:[expr {double($pitch) / $dbu}]"
}
write_def $build_dir/seed_start_wires.def
if {[catch {exec python3 eco/seed/tile_usage.py $build_dir/seed_start_wires.def $tile_um {*}$pitches \
      > $reports/seed_tile_use.txt} message]} {
  error "seed: tile_usage.py failed: $message"
}
file delete $build_dir/seed_start_wires.def
set tile_use [dict create]
set handle [open $reports/seed_tile_use.txt]
while {[gets $handle line] >= 0} {
  lassign $line i j value
  dict set tile_use $i,$j $value
}
close $handle
if {[dict size $tile_use] == 0} {
  error "seed: no tile use read from $reports/seed_tile_use.txt"
}
set tile [expr {round($tile_um * $dbu)}]
proc use_at {i j} {
  return [expr {[dict exists $::tile_use $i,$j] ? [dict get $::tile_use $i,$j] : 0.0}]
}
set roomed 0
set farthest 0.0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set i [expr {$x / $tile}]
  set j [expr {$y / $tile}]
  if {[use_at $i $j] > $use_limit} {
    # Tiles within 20 um: the nearest that is at most 50% full, else the
    # least full if it beats the start's by 10 points, else the start
    set best {}
    set least {}
    for {set ring 1} {$ring <= 4} {incr ring} {
      for {set di -$ring} {$di <= $ring} {incr di} {
        for {set dj -$ring} {$dj <= $ring} {incr dj} {
          if {max(abs($di), abs($dj)) != $ring} continue
          set ci [expr {$i + $di}]
          set cj [expr {$j + $dj}]
          # The point of the tile nearest the start, 0.5 um inside it
          set sx [expr {min(max($x, $ci * $tile + $dbu / 2), ($ci + 1) * $tile - $dbu / 2)}]
          set sy [expr {min(max($y, $cj * $tile + $dbu / 2), ($cj + 1) * $tile - $dbu / 2)}]
          if {$sx < [$core xMin] || $sx > [$core xMax] || $sy < [$core yMin] || $sy > [$core yMax]} continue
          if {[llength [blocked_at $sx $sy]]} continue
          set far [expr {abs($sx - $x) + abs($sy - $y)}]
          set use [use_at $ci $cj]
          if {$use <= $use_target && (![llength $best] || $far < [lindex $best 2])} {
            set best [list $sx $sy $far $ci $cj]
          }
          if {![llength $least] || $use < [lindex $least 5]} {
            set least [list $sx $sy $far $ci $cj $use]
          }
        }
      }
    }
    if {![llength $best] && [llength $least] && [lindex $least 5] <= [use_at $i $j] - 0.1} {
      set best [lrange $least 0 4]
    }
    if {![llength $best]} {
      puts $record [format "  no tile with room within 20 um of %s, left at %.0f%%" [$inst getName] [expr {100 * [use_at $i $j]}]]
      dict set tile_use $i,$j [expr {[use_at $i $j] + $cell_use}]
      continue
    }
    lassign $best x y far i j
    $inst setLocation $x $y
    incr roomed
    set farthest [expr {max($farthest, double($far) / $dbu)}]
    puts $record [format "  moved for room %s to tile %d %d, %.1f um" [$inst getName] $i $j [expr {double($far) / $dbu}]]
  }
  dict set tile_use $i,$j [expr {[use_at $i $j] + $cell_use}]
}
note [format "%d new cells moved out of tiles over %.0f%% routing use, to tiles at most %.0f%% full where one lies within 20 um, the farthest %.1f um" \
  $roomed [expr {100 * $use_limit}] [expr {100 * $use_target}] $farthest]

# Clock of the seed flip-flops
# The leaf is a core_clk net that drives flip-flops and is reached from the
# port through buffers and inverters only, never through a clock gate, so a
# core reset and a seed write reach the seed in any cycle. Of those the
# leaf whose driver stands nearest the seed flip-flops is taken.
proc mean_center {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
lassign [mean_center $seed_flops] seed_x seed_y
set leaves {}
set gated 0
set core_nets [dict create]
set work [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $work]} {
  lassign [lindex $work 0] net behind_gate
  set work [lrange $work 1 end]
  if {[dict exists $core_nets [$net getName]]} continue
  dict set core_nets [$net getName] 1
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set through [regexp {^(BUF|INV|CKINV|HB)} $master]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gated
      set through 1
    }
    if {$through} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend work [list [$output getNet] [expr {$behind_gate || [string match ICG* $master]}]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$flops && !$behind_gate} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    lassign [mean_center [list $driver]] x y
    lappend leaves [list $net [expr {hypot($x - $seed_x, $y - $seed_y) / $dbu}] $flops [$driver getName]]
  }
}
if {![llength $leaves]} { error "seed: no ungated core_clk leaf found" }
set leaves [lsort -real -index 1 $leaves]
lassign [lindex $leaves 0] leaf distance leaf_flops leaf_driver
note [format "core_clk: %d ungated leaves with flip-flops, %d clock gates passed by; leaf %s (driver %s, %d flip-flops) taken, its driver %.1f um from the seed flip-flops" \
  [llength $leaves] $gated [$leaf getName] $leaf_driver $leaf_flops $distance]
foreach entry [lrange $leaves 0 4] {
  lassign $entry net far flops driver
  puts $record [format "  leaf %s driver %s flip-flops %d distance %.1f um" [$net getName] $driver $flops $far]
}
foreach flop $seed_flops {
  [$flop findITerm CLK] connect $leaf
}
touch $leaf

# Scan chain
# The seed flip-flops go into the top's core chain that passes nearest to
# them, after its flip-flop nearest to them; the chain stays within its
# length limit.
proc scan_successor {net} {
  set work [list $net]
  set found {}
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
        }
      }
    }
  }
  return $found
}
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set flops {}
  set net [$bterm getNet]
  while 1 {
    set next [scan_successor $net]
    if {[llength $next] != 1} break
    set flop [[lindex $next 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {![llength $flops]} continue
  set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![dict exists $core_nets [$clock_net getName]]} continue
  lappend chains [list $index $flops]
}
set best {}
foreach chain $chains {
  lassign $chain index flops
  if {[llength $flops] + [llength $seed_flops] > $chain_length_limit} continue
  set position 0
  foreach flop [lrange $flops 0 end-1] {
    if {[string match *sync/stage1_q* [$flop getName]]} {
      incr position
      continue
    }
    lassign [mean_center [list $flop]] x y
    set far [expr {hypot($x - $seed_x, $y - $seed_y) / $dbu}]
    if {![llength $best] || $far < [lindex $best 2]} {
      set best [list $index $position $far $flops]
    }
    incr position
  }
}
if {![llength $best]} { error "seed: no scan chain has room for [llength $seed_flops] flip-flops" }
lassign $best chain_index position far chain_flops
set after [lindex $chain_flops $position]
set successor [scan_successor [[$after findITerm QN] getNet]]
if {[llength $successor] != 1} { error "seed: the chain after [$after getName] does not continue to one scan input" }
set successor [lindex $successor 0]
set entry_net [$successor getNet]
$successor disconnect
touch $entry_net
set order {}
set rest $seed_flops
lassign [mean_center [list $after]] x y
while {[llength $rest]} {
  set nearest [lindex [lsort -real -index 1 [lmap flop $rest {
    lassign [mean_center [list $flop]] fx fy
    list $flop [expr {hypot($fx - $x, $fy - $y)}]
  }]] 0 0]
  lappend order $nearest
  set rest [lsearch -all -inline -not -exact $rest $nearest]
  lassign [mean_center [list $nearest]] x y
}
set net $entry_net
foreach flop $order {
  [$flop findITerm SI] connect $net
  touch $net
  set net [[$flop findITerm QN] getNet]
}
$successor connect $net
touch $net

note [format "scan: chain %s, %d flip-flops, takes the seed flip-flops after %s (%.1f um from them), %d flip-flops now" \
  $chain_index [llength $chain_flops] [$after getName] $far [expr {[llength $chain_flops] + [llength $seed_flops]}]]

# Test enable
# The seed flip-flops take the test enable of the flip-flop that they follow
# in the chain, a leaf of scan_en's buffer tree beside them, and not the
# port's own net, whose only load is the port buffer.
# The seed flip-flops hang on a buffer of their own, placed at their mean,
# so that the shared net takes one load and not sixteen: on the first
# build of the ECO seed revision the sixteen loads took that net's routed
# slew to 453 ps, over the 320 ps limit (runs/seed_eco.rst).
set enable_net [[$after findITerm SE] getNet]
if {$enable_net eq "NULL" || $enable_net eq $scan_enable} {
  error "seed: [$after getName] has no buffered test enable to share"
}
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] seed_scan_enable]
set seed_enable_net [odb::dbNet_create $block seed_scan_enable_net]
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm Y] connect $seed_enable_net
foreach flop $seed_flops {
  [$flop findITerm SE] connect $seed_enable_net
}
set sum_x 0.0
set sum_y 0.0
foreach flop $seed_flops {
  lassign [$flop getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
$enable_buffer setLocation [expr {round($sum_x / [llength $seed_flops])}] [expr {round($sum_y / [llength $seed_flops])}]
$enable_buffer setPlacementStatus PLACED
lappend new_insts $enable_buffer
touch $enable_net
touch $seed_enable_net
note "scan: the seed flip-flops' test enable is [$seed_enable_net getName] from buffer seed_scan_enable on [$enable_net getName], [llength [$enable_net getITerms]] loads now"

# The chains as built, in the stitch's report format, for the scan
# simulation
set chain_file [open $build_dir/scan_chains_final.txt w]
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {expr {[string match scan_in* [$b getName]] ? [$b getName] : [continue]}}]] {
  regexp {\[(\d+)\]} $bterm -> index
  set flops {}
  set net [[$block findBTerm $bterm] getNet]
  while 1 {
    set next [scan_successor $net]
    if {[llength $next] != 1} break
    set flop [[lindex $next 0] getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {![llength $flops]} continue
  set clock_net [[[lindex $flops 0] findITerm CLK] getNet]
  set clock [expr {[dict exists $core_nets [$clock_net getName]] ? "core_clk" : "ring_clk"}]
  puts $chain_file "chain $index clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
  foreach flop $flops { puts $chain_file "  [$flop getName]" }
}
close $chain_file

# Legalization: every cell of the start stays where it is
join_regions
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_insts [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_insts {
  set box [$inst getBBox]
  puts $record [format "  placed %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Hold on the new paths
# The endpoints of the change (the changed and new registers' D pins and
# the scan inputs around the seed flip-flops) are timed on the placement
# estimate with the parent revision's constraints. One under the margin
# gets hold buffers (HB4xp67, the kit's slowest buffer, RVT) at the pin,
# up to six, each placed beside it; six BUFx2 left a seed's scan input at
# -5.5 ps on the first try.
source flow/common/backend_mend.tcl
# The clock tree is built: its clocks are propagated, as in every stage
# after the clock stage. Without this the first builds of the seed
# revisions timed the new paths on ideal clocks and saw 35.8 ps of hold on
# a seed's scan input that the routed revision missed by 49.9 ps.
set ::clock_tree_built 1
read_sdc $::env(SEED_SDC)
derate_single_view_partitions
estimate_parasitics -placement

# Slew, load and fanout of the touched nets
# Only the touched nets may change: every other net is dont_touch while
# the resizer buffers the touched nets. Every cell but the buffers is
# dont_use meanwhile, so that the resizer mends by buffering and cannot
# size a gate of the start to a wider outline, which the legalizer would
# have to move (its -match_cell_footprint does not hold in this kit's
# libraries: it sized an INVx1 of the start to INVx2). A cell of the start
# may load a touched net, so cells cannot be dont_touch: the resizer then
# refuses to buffer before its pin. A buffer of the start that it sizes to
# a wider outline stops the stage. The placement estimate saw no slew
# over the limit on the first builds, where the routed revision had 108
# pins over it (the shared test enable at 453 ps, a decode net of the seed
# write at 387 ps), so the margin asks for 20% below the limit (40% buffered
# 29 nets with 102 buffers, many on long nets of the start).
set keep_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts [$inst getName]]} { lappend keep_insts $inst }
}
set keep_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} { lappend keep_nets $net }
}
foreach net $keep_nets { $net setDoNotTouch 1 }
set gates [get_lib_cells -filter "is_buffer==0" *]
if {[llength $gates] == 0} { error "seed: no gate cells found to hold back from the resizer" }
set_dont_use $gates
estimate_parasitics -placement
set before_insts [dict create]
foreach inst [$block getInsts] { dict set before_insts [$inst getName] 1 }
set before_nets [dict create]
foreach net [$block getNets] { dict set before_nets [$net getName] 1 }
set before_masters [dict create]
foreach inst [$block getInsts] { dict set before_masters [$inst getName] [[$inst getMaster] getName] }
set slew_before [sta::max_slew_violation_count]
repair_design -slew_margin 20 -cap_margin 20
foreach net $keep_nets { $net setDoNotTouch 0 }
unset_dont_use $gates
estimate_parasitics -placement
# A buffer may join only touched nets of the start and nets of its own;
# every such net gets a new wire below
set design_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $before_insts [$inst getName]]} continue
  lappend design_buffers $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $before_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
      error "seed: the resizer joined buffer [$inst getName] to [$net getName], a net that the edit did not touch"
    }
    touch $net
  }
  puts $record "  buffer [$inst getName] [[$inst getMaster] getName]"
}
set sized 0
foreach inst $new_insts {
  if {[[$inst getMaster] getName] ne [dict get $before_masters [$inst getName]]} {
    incr sized
    puts $record "  sized [$inst getName] from [dict get $before_masters [$inst getName]] to [[$inst getMaster] getName]"
  }
}
set vt_swapped 0
foreach inst $keep_insts {
  set was [dict get $before_masters [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] eq $was} continue
  set start_master [$db findMaster $was]
  if {[$master getWidth] != [$start_master getWidth] || [$master getHeight] != [$start_master getHeight]} {
    error "seed: the resizer gave [$inst getName] of the start a new outline ($was to [$master getName])"
  }
  incr vt_swapped
  puts $record "  swapped [$inst getName] of the start from $was to [$master getName]"
}
if {[llength $design_buffers]} {
  set new_insts [concat $new_insts $design_buffers]
  note "design repair: [snap_off_blocks $design_buffers] buffers moved off a partition or the notch before legalization"
  join_regions
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  estimate_parasitics -placement
}
note [format "design repair of the touched nets: %d buffers added, %d new cells sized, %d cells of the start swapped within their footprint; pins over the slew limit %d before, %d after (placement estimate, 20%% margin in the repair)" \
  [llength $design_buffers] $sized $vt_swapped $slew_before [sta::max_slew_violation_count]]

set hold_margin 20.0
set endpoints {}
foreach entry $plan_registers {
  lappend endpoints "[lindex $entry 1]/D"
}
foreach flop $seed_flops {
  lappend endpoints "[$flop getName]/SI"
}
lappend endpoints "[[$successor getInst] getName]/[[$successor getMTerm] getName]"
set hold_buffers {}
foreach name $endpoints {
  set pin [get_pins $name]
  set before [endpoint_slack $pin min]
  set hold $before
  set count 0
  while {$hold < $hold_margin && $count < 6} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name seed_hold -net_name seed_hold_net]
    set db_buffer [sta::sta_to_db_inst $buffer]
    lappend hold_buffers $db_buffer
    foreach iterm [$db_buffer getITerms] { touch [$iterm getNet] }
    set hold [endpoint_slack $pin min]
    incr count
  }
  set setup [endpoint_slack $pin max]
  puts $record [format "  endpoint %s hold %.1f ps (%.1f before, %d buffers), setup %.1f ps" $name $hold $before $count $setup]
  if {$hold < 0} {
    error "seed: hold at $name left at $hold ps after six buffers"
  }
}
if {[llength $hold_buffers]} {
  set new_insts [concat $new_insts $hold_buffers]
  join_regions
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach inst [concat $seed_flops $copied $ties] { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst [concat $locked $seed_flops $copied $ties] { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
note "[llength $hold_buffers] hold buffers on the new paths, margin $hold_margin ps on the placement estimate"
foreach corner_check {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $corner_check]]
  note [format "placement estimate, whole top: worst %s slack %.1f ps" [expr {$corner_check eq "max" ? "setup" : "hold"}] $worst]
}

# Global route of the touched nets
# Each touched net loses its wires and is routed again in full.
set routed {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
global_route -end_incremental -congestion_report_file $reports/seed_groute_congestion.rpt -verbose
# Every net that lost its wire must be among the touched ones, since the
# route stage routes only those.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [lsearch -exact $routed [$net getName]] >= 0} continue
  error "seed: net [$net getName] has no wire after the global route and is not among the touched nets"
}
set cells_file [open $reports/seed_new_cells.txt w]
foreach inst $new_insts { puts $cells_file [$inst getName] }
close $cells_file
set routed_file [open $reports/seed_routed_nets.txt w]
foreach name [lsort $routed] { puts $routed_file $name }
close $routed_file
note "nets routed again: [llength $routed] (seed_routed_nets.txt)"
note "cells added: [llength $new_insts] ([llength $seed_flops] flip-flops, [llength $copied] gates, [llength $ties] ties), removed: [llength $removed]"
close $record
write_db $build_dir/1_edit.odb
write_verilog $build_dir/1_edit.v
