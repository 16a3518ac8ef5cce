# Test of eco/seed/route.tcl's DRT-1231 branch without a real router stop.
# The router is replaced by a stub that fails as the real one does (its Tcl
# error names only the code; the pin is in the log), and the second
# sessions that the branch starts are not run. Run from the repository with
# BUILD_ROOT holding lpm_top/1_edit.odb and lpm_top/reports/seed_routed_nets.txt,
# and LOG naming a route log that holds the router's DRT-1231 line:
#   LEVEL=lpm_top BUILD_ROOT=... LOG=... openroad -exit -no_init eco/seed/route_1231_test.tcl
# It must stop with "seed: DRT-1231 on PIN (net ..., touched by the edit
# 0|1) in round N" and write plain_route/pin_debug.tcl for that round and
# window; with a LOG that lacks the pin's line it must stop with "no pin
# name was found".
rename exec real_exec
proc exec {args} {
  if {[lsearch -glob $args *openroad*] >= 0} {
    puts "stub exec: [lrange $args 0 6]"
    return ""
  }
  return [uplevel 1 [list real_exec {*}$args]]
}
proc detailed_route {args} { error "DRT-1231" }
source eco/seed/route.tcl
