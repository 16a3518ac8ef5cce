# Start utilization of the partitions and the width of the top's channels
set target 52.0
set tolerance 1.0
set channel_limit 12.0
set partitions {lpm_bank lpm_result}
set report_dir build/checks/utilization
file mkdir $report_dir
set report [open $report_dir/report.txt w]

proc judge {ok line} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts $::report "$verdict $line"
  puts "CHECK $verdict $line"
}

proc open_block {path} {
  if {![file exists $path]} {
    puts "CHECK FAIL missing file $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Partitions at the floorplan
foreach entry $::env(CHECK_PARTITION_DBS) {
  lassign [split $entry =] level path
  set block [open_block $path]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  judge [expr {abs($utilization - $target) <= $tolerance}] [format "%s start utilization %.1f%% (%.1f of %.1f um2), target %.1f%% within %.1f point (%s)" \
    $level $utilization $used $core_area $target $tolerance $path]
}

# Top: partitions, outline and regions
# Every gap between a partition and another partition, the die edge or the
# notch is measured. A stretch of a gap in which one of the top's regions
# lies is the top's logic area and has no width limit; every other stretch
# is a plain channel.
set block [open_block $::env(CHECK_TOP_DB)]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} continue
  set box [$inst getBBox]
  dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {![dict size $boxes]} {
  judge 0 "the top places no partition"
}

# The notch is the obstruction that holds the die's northeast corner
set obstacles $boxes
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box xMin] > [$die xMin]} {
    dict set obstacles notch [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    break
  }
}
set regions {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend regions [list [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
puts $report "outline $die_box, notch [expr {[dict exists $obstacles notch] ? [dict get $obstacles notch] : "none"}]"

# A side of a box as {position low high} along its span, and the axis of the span
proc side_of {box side} {
  lassign $box x1 y1 x2 y2
  switch $side {
    north { return [list $y2 $x1 $x2] }
    south { return [list $y1 $x1 $x2] }
    east  { return [list $x2 $y1 $y2] }
    west  { return [list $x1 $y1 $y2] }
  }
}

# Gap rectangle from a side at position to distance, over span low..high
proc gap_box {side position distance low high} {
  switch $side {
    north { return [list $low $position $high [expr {$position + $distance}]] }
    south { return [list $low [expr {$position - $distance}] $high $position] }
    east  { return [list $position $low [expr {$position + $distance}] $high] }
    west  { return [list [expr {$position - $distance}] $low $position $high] }
  }
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {min($ax2, $bx2) - max($ax1, $bx1) > 1e-3 && min($ay2, $by2) - max($ay1, $by1) > 1e-3}]
}

set opposite {north south south north east west west east}
set seen {}
set pieces {}
set channels 0
dict for {name box} $boxes {
  foreach side {north south east west} {
    lassign [side_of $box $side] position low high
    set sign [expr {$side in {north east} ? 1 : -1}]

    # Facing edges: other partitions and the notch whose span overlaps, and the die edge
    set facers [list [list die [expr {abs([lindex [side_of $die_box $side] 0] - $position)}] $low $high]]
    dict for {other other_box} $obstacles {
      if {$other eq $name} continue
      lassign [side_of $other_box [dict get $opposite $side]] other_position other_low other_high
      set distance [expr {$sign * ($other_position - $position)}]
      if {$distance < -1e-3 || $other_high <= $low || $other_low >= $high} continue
      lappend facers [list $other $distance [expr {max($low, $other_low)}] [expr {min($high, $other_high)}]]
    }

    # Split the span where a facer or a region starts or ends
    set cuts [list $low $high]
    foreach facer $facers { lappend cuts [lindex $facer 2] [lindex $facer 3] }
    foreach region $regions {
      lassign $region region_name x1 y1 x2 y2
      if {$side in {north south}} { lappend cuts $x1 $x2 } else { lappend cuts $y1 $y2 }
    }
    set cuts [lsort -real -unique [lmap cut $cuts { expr {$cut >= $low && $cut <= $high ? $cut : [continue]} }]]

    foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
      if {$to - $from < 1e-3} continue
      set middle [expr {($from + $to) / 2}]
      set nearest ""
      foreach facer $facers {
        lassign $facer facer_name distance facer_low facer_high
        if {$middle < $facer_low || $middle > $facer_high} continue
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $facer_name $distance] }
      }
      lassign $nearest facer_name distance
      if {$distance < 1e-3} continue
      set gap [gap_box $side $position $distance $from $to]

      # A stretch with a partition beside it is part of that partition's
      # channel, or a crossing of two channels, and is judged there
      set beside [gap_box $side $position $distance [expr {$from - 0.5}] [expr {$to + 0.5}]]
      set flanked 0
      dict for {other other_box} $boxes {
        if {$other ne $name && $other ne $facer_name && [overlaps $beside $other_box]} { set flanked 1 }
      }
      if {$flanked} continue

      set logic {}
      foreach region $regions {
        if {[overlaps $gap [lrange $region 1 4]]} { lappend logic [lindex $region 0] }
      }
      lappend pieces [list $name $side $facer_name $distance $from $to [lsort -unique $logic]]
    }
  }
}

# Merge neighbouring stretches of one gap, then judge each once
set merged {}
foreach piece $pieces {
  lassign $piece name side facer distance from to logic
  set key [list $name $side $facer [format %.3f $distance] $logic]
  if {[llength $merged] && [lrange [lindex $merged end] 0 4] eq $key && abs([lindex $merged end 6] - $from) < 1e-3} {
    lset merged end 6 $to
  } else {
    lappend merged [list {*}$key $from $to]
  }
}
foreach gap $merged {
  lassign $gap name side facer distance logic from to
  set pair [lsort [list $name $facer]]
  if {$facer ne "die" && $facer ne "notch" && [dict exists $seen $pair]} continue
  dict set seen $pair 1
  set where [format "%s %s to %s, %.3f um wide over %.1f to %.1f um" $name $side $facer $distance $from $to]
  if {[llength $logic]} {
    puts $report "logic area $where, region [join $logic]"
  } else {
    incr channels
    judge [expr {$distance <= $channel_limit}] "channel $where, limit $channel_limit"
  }
}
if {!$channels} {
  judge 0 "no channel found in the top"
}
close $report
