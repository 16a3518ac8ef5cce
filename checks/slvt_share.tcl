# SLVT share of the logic cells at every level and over the whole chip.
# Taps, fillers, decaps and blocks are not counted, and each partition counts
# once for every copy that the top places.
set limit 32.0
set report_dir build/checks/slvt_share
file mkdir $report_dir
set report [open $report_dir/report.txt w]

proc judge {ok line} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts $::report "$verdict $line"
  puts "CHECK $verdict $line"
}

# Levels and their databases, top last: "lpm_bank=PATH lpm_result=PATH lpm_top=PATH"
set levels {}
foreach entry $::env(CHECK_DBS) {
  lassign [split $entry =] level path
  if {![file exists $path]} {
    puts "CHECK FAIL missing file $path"
    exit 2
  }
  dict set levels $level $path
}

set counts {}
set copies {}
dict for {level path} $levels {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr copies $name
      continue
    }
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  dict set counts $level [list $cells $slvt]
  odb::dbDatabase_destroy $db
  judge [expr {100.0 * $slvt / $cells <= $limit}] [format "%-10s %6d SLVT of %6d cells, %.1f%%, limit %.1f%% (%s)" \
    $level $slvt $cells [expr {100.0 * $slvt / $cells}] $limit $path]
}

# Whole chip: the top's own cells and every copy of each partition
set chip_cells 0
set chip_slvt 0
dict for {level count} $counts {
  set times [expr {[dict exists $copies $level] ? [dict get $copies $level] : 1}]
  puts $report "$level counted $times times"
  lassign $count cells slvt
  incr chip_cells [expr {$times * $cells}]
  incr chip_slvt [expr {$times * $slvt}]
}
foreach partition {lpm_bank lpm_result} {
  if {[dict exists $copies $partition] && ![dict exists $counts $partition]} {
    judge 0 "$partition is placed in the top but has no database here"
  }
}
if {![dict exists $levels lpm_top]} {
  if {$::env(CHECK_ONLY_LEVEL) eq ""} {
    judge 0 "the whole chip needs the top's database"
  } else {
    puts $report "the whole chip is not judged with one level alone"
  }
  close $report
  exit 0
}
judge [expr {100.0 * $chip_slvt / $chip_cells <= $limit}] [format "%-10s %6d SLVT of %6d cells, %.1f%%, limit %.1f%%" \
  chip $chip_slvt $chip_cells [expr {100.0 * $chip_slvt / $chip_cells}] $limit]
close $report
