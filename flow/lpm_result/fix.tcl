# lpm_result fix stage: the finish stage's final database, edited and
# routed again (flow/common/backend_fix.tcl)
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
source flow/common/backend_fix.tcl
fix_open

# The stage-10 select net has 128 loads in one column, about 36 um long,
# and its driver is already the largest that the finish stage's slew mend
# takes (BUFx8 in SLVT). After the finish stage's reroute its far loads
# stood 5 ps over the 320 ps slew limit at the fast corner (sign-off
# electrical, 18 pins). The driver is cloned for the far half of the loads,
# so the paths through it gain no stage.
fix_split_wide_nets 100

fix_route
fix_close
