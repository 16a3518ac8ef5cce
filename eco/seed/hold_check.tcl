# check_drc of a database over a box, in a session of its own, so that the
# held route's own session does not keep the checker's memory
# (HOLD_CHECK_DB, HOLD_CHECK_BOX in database units, HOLD_CHECK_RPT)
source flow/common/platform.tcl
read_db $::env(HOLD_CHECK_DB)
drt::check_drc -box $::env(HOLD_CHECK_BOX) -output_file $::env(HOLD_CHECK_RPT)
if {![file exists $::env(HOLD_CHECK_RPT)]} {
  error "hold: check_drc wrote no report $::env(HOLD_CHECK_RPT)"
}
