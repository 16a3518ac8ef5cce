# Result partition floorplan
source flow/common/platform.tcl
read_verilog $build_dir/synth.v
link_design lpm_result
prepare_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops and Vt mix
source flow/common/scan_swap.tcl
source flow/common/vt_swap.tcl

# Sizes
# The six macros stand in one row along the north edge, in three pairs that
# face a spine each, over a logic strip along the south edge where the
# candidates come in and the result leaves east. West to east the pairs are the result table's words 0 and 1, words 2 and
# 3, and the member table. Each spine keeps rows of spine_rows um between
# the halos, over the 14 um below which a row beside a macro gets no tap,
# and back-to-back macros stand one halo apart with no row between them.
# That fixes the width; the height then gives 52% utilization, (cells +
# taps + macros) / core area, and what is left under the macros is the
# south strip.
set site_width 0.054
set row_height 0.27
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $macro_masters ? $inst : [continue]}}]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set spine [expr {$spine_rows + 2 * $macro_halo}]
set core_width [expr {6 * $macro_width + 3 * $spine + 2 * $macro_halo}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set tap_area [expr {0.108 * $row_height}]
set core_height [expr {($cell_area + $macro_area) / ($utilization * $core_width)}]
set strip_rows [expr {($core_height - $macro_height - $macro_halo) / $row_height}]
set taps [expr {$strip_rows * (2 + $core_width / (2 * $tap_distance)) + 3 * ($macro_height / $row_height) * 2.5}]
set core_height [expr {($cell_area + $macro_area + $taps * $tap_area) / ($utilization * $core_width)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Outline
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$die_margin + $core_width}]
set core_top [expr {$die_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# The west macro of each pair is mirrored (MY) so its pins face east, the
# east one is R0 with its pins facing west. The macros stand flush with
# the north edge, so their read ports (the lower half of the pin edge) lie
# next to the strip. The pins land on M4 tracks (offset 0.012, pitch 0.048)
# when a macro's y is a multiple of 0.048.
set macro_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set pair_width [expr {2 * $macro_width + $spine}]
set order {u_result0 u_result1 u_result2 u_result3 u_member0 u_member1}
foreach inst $macros {
  regexp {^(u_\w+\d)/} [$inst getName] -> table_word
  set index [lsearch -exact $order $table_word]
  if {$index < 0} {
    error "floorplan: macro [$inst getName] is neither a result nor a member word"
  }
  set pair [expr {$index / 2}]
  set pair_left [expr {$core_left + $pair * ($pair_width + $macro_halo)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $pair_left $macro_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$pair_left + $macro_width + $spine}] $macro_y] -orientation R0
  }
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Rows and taps
# Rows inside a macro's halo are cut: none is left between back-to-back
# macros, and the spines and the strip keep long rows with taps.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# South edge on M5, west to east: clock, reset and scan, the slot side band
# (from the top's region T0 at the south-west), then candidates 0 to 3
# (banks 0 and 1 lie below, banks 2 and 3 arrive from the east). The
# result leaves on M4 through the east edge of the strip, toward the
# top's output register at the inner corner.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
    }]]
  }
  return $names
}
set south_groups [list \
  [port_names {core_clk core_rst_n scan_en scan_in* scan_out*}] \
  [port_names {slot_*}] \
  [port_names {cand0_*}] \
  [port_names {cand1_*}] \
  [port_names {cand2_*}] \
  [port_names {cand3_*}]]
set group_width {6 60 24 24 24 24}
set scale [expr {($core_width - 4) / double([tcl::mathop::+ {*}$group_width])}]
set x [expr {$core_left + 2}]
foreach pins $south_groups width $group_width {
  set end [expr {$x + $width * $scale}]
  set_io_pin_constraint -region bottom:$x-$end -pin_names $pins
  set x $end
}
set strip_top [expr {$macro_y - $macro_halo}]
set_io_pin_constraint -region right:[expr {$core_bottom + 1}]-[expr {$strip_top - 1}] -pin_names [port_names {res_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Input registers
# The edge-8 registers take the south pins with 200 ps of the cycle. The
# write data also fans out to every macro, and without a region the placer
# drew those registers up the spines, 100 um from their pins. They are kept
# in a band along the south edge.
set input_band 10.0
set region [odb::dbRegion_create $block inputs]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($core_right * $dbu)}] [expr {round(($core_bottom + $input_band) * $dbu)}]
set group [odb::dbGroup_create $region inputs]
set input_registers 0
foreach inst [$block getInsts] {
  if {[string match {stage8_*} [$inst getName]] || [string match {u_gate8*} [$inst getName]]} {
    $group addInst $inst
    incr input_registers
  }
}

# Record
set tap_count [llength [lmap inst [$block getInsts] {expr {[string match TAPCELL* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
set used [expr {$cell_area + $macro_area + $tap_count * $tap_area}]
set report [open $build_dir/floorplan.txt w]
puts $report [format "cell area        %9.1f um2 (scan flops included)" $cell_area]
puts $report [format "macro area       %9.1f um2 (%d x %.2f x %.2f)" $macro_area [llength $macros] $macro_width $macro_height]
puts $report [format "tap area         %9.1f um2 (%d taps)" [expr {$tap_count * $tap_area}] $tap_count]
puts $report [format "core             %9.3f x %.3f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die              %9.3f x %.3f um" $die_width $die_height]
puts $report [format "spines           %9.3f um of rows between the macro halos" $spine_rows]
puts $report [format "south strip      %9.3f um under the macro halos" [expr {$strip_top - $core_bottom}]]
puts $report [format "input band       %9.3f um along the south edge, %d registers and gates" $input_band $input_registers]
puts $report [format "utilization      %9.1f %%" [expr {100 * $used / ($core_width * $core_height)}]]
close $report
puts [exec cat $build_dir/floorplan.txt]

save_stage floorplan
