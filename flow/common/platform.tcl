# ASAP7 kit, libraries by corner and the level's settings
set level $::env(LEVEL)
set build_dir [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]/$level
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

source flow/$level/settings.tcl

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}

# Timing views
source $platform_dir/liberty_suppressions.tcl
# slow is SS 0.63 V 100 C, fast FF 0.77 V 25 C. The macros have one typical
# view, which serves every corner.
set corner_process {slow SS fast FF typical TT}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach lib [dict get $extra_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Wire parasitics and cells kept out of repair, once a design is linked.
# Repair uses no fractional drives, no clock gates (instantiated in the RTL)
# and no plain flops, which the scan swap has replaced; scan flops may be
# resized.
proc prepare_design {} {
  source $::platform_dir/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*}
}

proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
  prepare_design
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}
