# lpm_top fix stage: the finish stage's final database, edited and routed
# again (flow/common/backend_fix.tcl). Each edit is chosen by query from the
# stage's own timing; the notes give the misses that the first routed top
# showed in sign-off.
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
source flow/lpm_top/finish_mend.tcl
source flow/common/backend_fix.tcl
source flow/common/backend_clock.tcl
source flow/lpm_top/backend_clock.tcl
source flow/lpm_top/port_branch.tcl
source flow/lpm_top/fix_vt.tcl
source flow/common/off_access.tcl

# Each reroute first routes afresh the nets whose wire meets a pin only in
# gcells without an access point (flow/common/off_access.tcl), as the
# finish stage does, since the router stops with DRT-1231 where it rips
# one up. Here clock nets so flagged are routed afresh as well: the
# stage's second reroute found one (a register-tree leaf net), and its
# wire is rebuilt on its global-route guides, within the clock timing that
# the stage's closing report measures. The stage's detailed routes are
# those of fix_route.
rename detailed_route fix_detailed_route_tool
set ::fix_off_access_round 0
proc detailed_route {args} {
  incr ::fix_off_access_round
  set report $::build_dir/reports/fix_off_access_$::fix_off_access_round.txt
  set block [ord::get_db_block]
  lassign [off_access_afresh $block $report] afresh kept
  foreach name $kept {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      error "fix: clock net $name meets a pin away from its access points and has no route guides to be routed afresh on"
    }
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  utl::report "fix: off access before route $::fix_off_access_round: [llength $afresh] signal nets and [llength $kept] clock nets routed afresh ([join $kept { }])"
  uplevel 1 [list fix_detailed_route_tool {*}$args]
}
fix_open

# Port branch (design review R5)
# The tree builder hung the ingress and output gates and their valid and
# ready registers on leaves of the top's register tree, which left the
# ingress registers 11 ps ahead of the register mean and the output
# registers 15 ps after it. They move to a branch of their own, built on
# the clock stage's wire estimate, then routed, extracted and trimmed by
# threshold voltage. The other edits below are judged on that extraction.
set_wire_rc -signal -layer M5
set_wire_rc -clock -layer M5
build_port_branch slow
fix_route
extract_routed $build_dir/fix_branch.spef
tune_port_branch slow
fix_resume $build_dir/fix_branch.spef

# Hold: one scan endpoint missed by 3.2 ps at the fast corner,
# u_output/last_index_q[7] to u_update/data_q[28]/SI, a path with no cell
# between the registers. Endpoints under 3 ps get a slow buffer beside the
# register, where they keep 50 ps of setup slack: a first pass at 1 ps left
# ingress scan endpoints at 0.2 to 2.7 ps after its reroute.
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0]]
set added [fix_hold_buffers 3.0 50 BUFx2_ASAP7_75t_R]
if {$hold_misses && !$added} {
  error "fix: $hold_misses hold endpoints under 0 ps and no buffer placed"
}

# Slew, as sign-off measured it on the finish stage's database:
# - out_tag[15], [11], [14] and [6] (up to 560 ps at the slow corner): the
#   output register stands above the banks and the port on the south edge,
#   so each port net runs 183 um down a bank channel with no repeater, as
#   the finish stage judged it under the limit on its estimate. They get the
#   two channel repeaters that the finish stage gives the result ports.
# - a scan-out net between two repeaters, 200 um round the notch's corner
#   (374 ps at the fast corner): a repeater at the corner.
# - the scan-enable net of the ingress delay line, 50 loads from one BUFx24
#   (332 ps at the fast corner), which fix_mend_slew below mends.
# A first pass, which cloned that driver with the clone at its loads, left
# the clone's input at 325 ps, and its reroute took a bank input driven by
# one INVx1 from 320 to 323 ps. A second pass mended every net over
# 305 ps, with buffers beside weak drivers and clones half way to their
# loads: a clone's long input net rose from 245 to 323 ps, and the new
# wire into bank 0 was left with a short. Nets under 315 ps kept their
# slew through the first pass's reroute, so nets over 315 ps are mended
# here: two scan-enable drivers cloned beside themselves, and the
# inverter into bank 0 in SLVT.
set slew_pins [llength [slew_violator_pins]]
repeat_result_ports BUFx4_ASAP7_75t_L
set repeated [fix_repeat_long_nets]
set mended [fix_mend_slew 315 16 3]
utl::report "fix: $slew_pins pins over the slew limit, $repeated nets repeated, $mended mended"
if {$slew_pins && !($repeated || $mended) && [llength [slew_violator_pins]]} {
  error "fix: $slew_pins pins over the slew limit and no net selected for a repeater or a clone"
}

# Setup from the scan inputs into the partitions' chains, in the func mode
# Sign-off times these on the partitions' views, which fold a partition's
# own clock and data paths into its setup arc, where the 5% derate never
# reaches them: on the first routed top, scan_in[18] into bank 3 read
# +18.3 ps there and -8.0 ps in flat timing. So every scan input path under
# 30 ps of setup has the RVT repeaters on it taken to LVT, which keeps every
# footprint and wire (47 ps on that path, where a repeater at the notch's
# corner gained 2.6 ps).
set short 0
set swapped 0
foreach port [get_ports scan_in*] {
  set ends [find_timing_paths -path_delay max -from $port -group_path_count 1]
  if {![llength $ends] || [sta::time_sta_ui [[lindex $ends 0] slack]] >= 30.0} continue
  incr short
  utl::report [format "fix: setup from %s %.1f ps" [get_name $port] [sta::time_sta_ui [[lindex $ends 0] slack]]]
  foreach pin [[[lindex $ends 0] path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF.*_R$} [[$inst getMaster] getName]]} {
      incr swapped [swap_to_vt $inst L]
    }
  }
}
utl::report "fix: $short scan input paths under 30 ps of setup, $swapped repeaters to LVT"
if {$short && !$swapped} {
  error "fix: $short scan input paths under 30 ps of setup and no RVT repeater on them"
}

fix_route
fix_close
fix_report

# Hold on the final extraction: the reroute left u_ingress/default_address[4]
# at -0.6 ps at the fast corner, from an ingress register on the new
# branch, after the buffer pass above had judged it on the branch's own
# extraction. Logic on such paths takes a slower threshold voltage, which
# needs no new wire. The swaps go onto the database and DEF saved before
# the extraction (fix_write_swaps), and the report is taken again here.
set swaps [fix_hold_vt 2.0 50]
if {[llength $swaps]} {
  fix_write_swaps $swaps 7_fix
  stage_report fix
  utl::report [format "fix: after the hold trim, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}
