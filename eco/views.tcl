# Views of the ECO revision at one corner: the base's view writer, timed
# with the ECO revision's func constraints. The writer reads the level's own
# SDC by path, so read_sdc takes the ECO's file in its place.
rename read_sdc base_read_sdc
proc read_sdc {args} {
  set args [lmap arg $args {expr {$arg eq "constraints/lpm_top/func.sdc" ? "eco/constraints/func.sdc" : $arg}}]
  uplevel 1 [list base_read_sdc {*}$args]
}
source flow/common/backend_views.tcl
