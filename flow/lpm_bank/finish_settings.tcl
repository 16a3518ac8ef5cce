# lpm_bank finish stage: margins of the repair on extracted wiring (ps), and
# whether setup misses after the reroute are mended by SLVT swaps (the
# reroute leaves the bank's setup met)
set finish_setup_margin 5
set finish_hold_margin 2
set finish_vt_mend 0
