# Views of a seed revision at one corner: the base's view writer, timed with
# the parent revision's func constraints (SEED_SDC) in place of the level's
# own file
rename read_sdc base_read_sdc
proc read_sdc {args} {
  set args [lmap arg $args {expr {$arg eq "constraints/lpm_top/func.sdc" ? $::env(SEED_SDC) : $arg}}]
  uplevel 1 [list base_read_sdc {*}$args]
}
source flow/common/backend_views.tcl
