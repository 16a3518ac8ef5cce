# Flat timing at one corner: setup and hold over every level's cells and wires
source checks/timing_session.tcl

set report $report_dir/${level}_$corner.txt
set out [open $report w]
puts $out "flat timing of $level at $corner, partition copies: [expr {[llength $copies] ? [join $copies] : "none"}]"
puts $out "constraints: $::env(CHECK_SDC)"

foreach {side name} {max setup min hold} {
  set wns [ps [sta::worst_slack_cmd $side]]
  set tns [ps [sta::total_negative_slack_cmd $side]]
  set start -
  set end -
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $worst]} {
    set path [lindex $worst 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
  }
  set line [format "%s %s wns %s ps tns %s ps, worst path from %s to %s" $corner $name $wns $tns $start $end]
  puts $out $line
  set verdict [expr {$wns < 0 ? "FAIL" : "PASS"}]
  puts "CHECK $verdict $line"
}
close $out

report_parasitic_annotation >> $report
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
