# lpm_top finish stage: setup misses after the reroute are mended by SLVT
# swaps (the stage's own margins stand in flow/lpm_top/finish.tcl)
set finish_vt_mend 1
