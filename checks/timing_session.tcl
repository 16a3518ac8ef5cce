# One timing session of one level at one corner, from the final views: the
# level's netlist and SPEF and, at the top, every partition copy's netlist
# with its own SPEF under the instance's path
source checks/libraries.tcl

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set partitions {lpm_bank lpm_result}

proc views_dir {level} {
  set name CHECK_VIEWS_$level
  if {[info exists ::env($name)]} { return $::env($name) }
  # A level with an fix stage has its final views apart
  if {[file exists flow/$level/fix.tcl]} { return build/$level/final_views }
  return build/$level/views
}

read_corner_libraries $corner

# Netlists
set netlists [list [require_file [views_dir $level]/$level.v]]
if {$level eq "lpm_top"} {
  foreach partition $partitions {
    lappend netlists [require_file [views_dir $partition]/$partition.v]
  }
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level

# Parasitics
read_spef [require_file [views_dir $level]/${level}_$corner.spef]
set copies {}
if {$level eq "lpm_top"} {
  foreach partition $partitions {
    foreach copy [get_cells -quiet -filter "ref_name == $partition" *] {
      set path [get_full_name $copy]
      read_spef -path $path [require_file [views_dir $partition]/${partition}_$corner.spef]
      lappend copies $path
    }
  }
}

# Level of a register: the partition copy that holds it, or the level itself
proc owner {name} {
  foreach copy $::copies {
    if {[string first $copy/ $name] == 0} { return $copy }
  }
  return $::level
}

# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where the partitions are timing models. The
# measurement that the SDC sources is therefore narrowed to those registers
# while the SDC is read.
rename ::source ::source_file
proc ::source {args} {
  uplevel 1 [list ::source_file {*}$args]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [llength $::copies]
      && [info commands ::clock_arrival::all_latencies] eq ""} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [all_latencies $skip] {
        dict for {pin corners} $pins {
          if {[::owner [get_full_name $pin]] eq $::level} { dict set found $clock $pin $corners }
        }
      }
      return $found
    }
  }
}

# Constraints
# A level that has no tree yet (a placed stand-in) is timed with ideal clocks.
set ::clock_tree_built [expr {!([info exists ::env(CHECK_IDEAL)] && $::env(CHECK_IDEAL))}]
read_sdc [require_file $::env(CHECK_SDC)]
if {[info commands ::clock_arrival::all_latencies] ne ""} {
  rename ::clock_arrival::latencies {}
  rename ::clock_arrival::all_latencies ::clock_arrival::latencies
}
rename ::source {}
rename ::source_file ::source
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc [require_file $::env(CHECK_EXTRA_SDC)]
}

set report_dir build/checks/$::env(CHECK_NAME)
file mkdir $report_dir

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}
