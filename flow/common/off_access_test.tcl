# Test of flow/common/off_access.tcl.
#
# tclsh flow/common/off_access_test.tcl [--bad]
#   The gcell index of a coordinate (off_access_cells), on a grid given as
#   its gcells' lower lines (as dbGCellGrid getGridX gives them): inside a gcell, on an inner line (both gcells), on the outer
#   lines, before and past the grid. With --bad the helper is replaced by a
#   copy that gives a coordinate on a line only the gcell above it, and the
#   test must fail.
#
# openroad -exit -no_init flow/common/off_access_test.tcl with LEVEL=lpm_top,
# FLOW_HOME and OFF_ACCESS_DB naming a seed edit database (1_edit.odb of
# the base seed): the query must flag net fix_clone_net4432 at
# u_output/out_adjacency[103]/SE, the pin on which the base seed route
# stopped with DRT-1231; after that net's wire is destroyed it must not
# flag it.
set here [file dirname [info script]]
set failures 0
proc expect {what got want} {
  global failures
  if {$got ne $want} {
    puts "FAIL $what: got {$got}, want {$want}"
    incr failures
  } else {
    puts "ok   $what: $got"
  }
}

if {[info commands ord::get_db_block] eq ""} {
  source $here/off_access.tcl
  if {[lsearch $argv --bad] >= 0} {
    proc off_access_cells {lines coord} {
      set index 0
      foreach line $lines { if {$line <= $coord} { set index [expr {[lsearch $lines $line]}] } }
      return $index
    }
  }
  set grid {0 570 1140 1710 2280}
  expect "inside the first gcell" [off_access_cells $grid 100] 0
  expect "inside the third gcell" [off_access_cells $grid 1500] 2
  expect "on an inner line" [off_access_cells $grid 570] {0 1}
  expect "on the third line" [off_access_cells $grid 1140] {1 2}
  expect "on the first line" [off_access_cells $grid 0] 0
  expect "before the grid" [off_access_cells $grid -5] 0
  expect "on the last line" [off_access_cells $grid 2280] {3 4}
  expect "past the grid" [off_access_cells $grid 9000] 4
} else {
  source flow/common/platform.tcl
  read_db $::env(OFF_ACCESS_DB)
  source $here/off_access.tcl
  set block [ord::get_db_block]
  set report [file rootname $::env(OFF_ACCESS_DB)]_off_access_test.txt
  set nets [off_access_nets $block $report]
  expect "net of the DRT-1231 stop flagged" [expr {[lsearch -exact $nets fix_clone_net4432] >= 0}] 1
  set lines [split [exec cat $report] \n]
  expect "its pin named" [expr {[lsearch -glob $lines {fix_clone_net4432 u_output/out_adjacency\\\[103\\\]*/SE *}] >= 0}] 1
  odb::dbWire_destroy [[$block findNet fix_clone_net4432] getWire]
  set nets [off_access_nets $block $report.after]
  expect "net without its wire not flagged" [expr {[lsearch -exact $nets fix_clone_net4432] >= 0}] 0
}
if {$failures} {
  puts "off_access_test: $failures failures"
  exit 1
}
puts "off_access_test: pass"
