# The routed top at one corner with the ECO revision's port budgets (550 ps
# in, 500 ps out), its partitions by their timing views
source flow/common/platform.tcl
set corner [lindex $corners 0]
set report_dir build/checks/eco_whatif
file mkdir $report_dir

foreach path [list $::env(CHECK_DB) $::env(CHECK_SDC)] {
  if {![file exists $path]} {
    puts "CHECK FAIL missing file $path"
    exit 2
  }
}
read_db $::env(CHECK_DB)
prepare_design

# Parasitics: the routed top's own SPEF, or for a placed stand-in an estimate
# from placement with ideal clocks
set ideal [expr {[info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL)}]
if {$ideal} {
  estimate_parasitics -placement
  set parasitics "estimated from placement, ideal clocks"
} else {
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    puts "CHECK FAIL missing file $spef"
    exit 2
  }
  read_spef $spef
  set parasitics $spef
}
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(CHECK_SDC)
derate_single_view_partitions
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}

set report $report_dir/$corner.txt
set out [open $report w]
puts $out "ECO what-if timing of $::env(CHECK_DB) at $corner, parasitics $parasitics"

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return [list "" - -] }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set key_inputs [get_ports {in_valid in_dest[*] in_vrf[*] in_hash[*] in_tag[*] in_bucket[*]}]
set result_outputs [get_ports {in_ready out_valid out_adjacency[*] out_length[*] out_default out_tag[*]}]
foreach {side name} {max setup min hold} {
  foreach {group selection} [list all {} inputs [list -from $key_inputs] outputs [list -to $result_outputs]] {
    lassign [worst $side {*}$selection] slack start end
    if {$slack eq ""} {
      set line "$corner $name $group: no path"
      set verdict FAIL
    } else {
      set line [format "%s %s %s wns %.1f ps, worst path from %s to %s" $corner $name $group $slack $start $end]
      set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    }
    puts $out "$verdict $line"
    puts "CHECK $verdict $line"
  }
}
close $out

report_checks -path_delay max -from $key_inputs -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -to $result_outputs -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
