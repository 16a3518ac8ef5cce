# Setup after the finish stage's reroute, where finish_settings.tcl asks for
# it: the final database is extracted, and the cells of setup paths under
# 2 ps move to their SLVT twins, which have the same outline and pins, so no
# wire changes. Extraction drops the router's patches from the database in
# memory, so the swaps are applied to a fresh copy of the final database and
# to its DEF, and the extracted copy is never written.
source flow/common/platform.tcl
source flow/$level/finish_settings.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
open_stage 6_final
set ::clock_tree_built 1
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/finish_vt.spef
# The fix stage times its edits on this extraction, mend or not
if {!$finish_vt_mend} {
  utl::report "finish_vt: no mend asked for at $level, extraction written"
  exit
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/finish_vt.spef
}
read_sdc constraints/$level/func.sdc
if {[info procs derate_single_view_partitions] ne ""} {
  derate_single_view_partitions
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set swaps [mend_setup_vt 2 6]
utl::report [format "finish_vt: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %d cells to SLVT" \
  $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]] [dict size $swaps]]
stage_report finish_vt
if {![dict size $swaps]} {
  exit
}

# The swaps on a fresh copy of the final database
set db [odb::dbDatabase_create]
odb::read_db $db $build_dir/6_final.odb
set fresh [[$db getChip] getBlock]
dict for {name master} $swaps {
  set inst [$fresh findInst $name]
  set twin [$db findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "finish_vt: $name or $master missing from the final database"
  }
  $inst swapMaster $twin
}
odb::write_db $db $build_dir/6_final.odb

# and on its DEF, in the components
set in [open $build_dir/6_final.def]
set lines [split [read $in] \n]
close $in
set done 0
set section ""
set out [open $build_dir/6_final.def.vt w]
foreach line $lines {
  if {[regexp {^COMPONENTS } $line]} { set section components }
  if {[regexp {^END COMPONENTS} $line]} { set section "" }
  if {$section eq "components" && [regexp {^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$} $line -> lead name gap master rest]
      && [dict exists $swaps $name]} {
    set line "$lead$name$gap[dict get $swaps $name]$rest"
    incr done
  }
  puts $out $line
}
close $out
if {$done != [dict size $swaps]} {
  error "finish_vt: $done of [dict size $swaps] swaps found in the DEF"
}
file rename -force $build_dir/6_final.def.vt $build_dir/6_final.def
utl::report "finish_vt: $done cells swapped in the final database and its DEF"
