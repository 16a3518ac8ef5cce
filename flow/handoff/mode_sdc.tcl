# One mode's SDC as it applies to the final layout, written out for hand-off
# env: LEVEL, HANDOFF_DB, HANDOFF_SPEF, MODE_SDC, SDC_FILE
set ::env(CORNERS) slow
source flow/common/platform.tcl
read_db $::env(HANDOFF_DB)
prepare_design

# The port budgets refer to a register chosen from the propagated clock
# arrivals, so the session reads the same parasitics as the views' session.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

set output $::env(SDC_FILE)
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.partial
file rename -force $output.partial $output
