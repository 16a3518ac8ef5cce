# lpm_result finish stage: margins of the repair on extracted wiring (ps),
# and whether setup misses after the reroute are mended by SLVT swaps.
# The stage-10 select net (128 loads) makes the paths through it move by
# 4 to 40 ps when the repaired nets are rerouted: a 5 ps margin gave
# +7.6 ps before the reroute and -3.8 ps after it, a 12 ps margin +12.7
# and -28.9. The margin stays at 5 ps and the misses are mended after.
set finish_setup_margin 5
set finish_hold_margin 2
set finish_vt_mend 1
# The loads of that net ended 4 ps over the 320 ps slew limit at the fast
# corner after the reroute, with no pin over it before, so its slews are
# mended to 290 ps here.
set finish_slew_bound 290
