# Liberty of one corner for a timing session: the kit's cells in every Vt and
# the macros' typical views
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_256x34} {
    read_liberty $lib_dir/$macro.lib
  }
}

# A missing input stops the check with its name, so the driver reports it
proc require_file {path} {
  if {![file exists $path]} {
    puts "CHECK FAIL missing file $path"
    exit 2
  }
  return $path
}
