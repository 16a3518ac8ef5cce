# lpm_top eco stage: the finish stage's final database, edited and routed
# again (flow/common/backend_eco.tcl). Each edit answers a miss of the
# whole sign-off run on the finish stage's database.
source flow/common/platform.tcl
source flow/common/backend_reports.tcl
source flow/common/backend_mend.tcl
source flow/lpm_top/finish_mend.tcl
source flow/common/backend_eco.tcl
eco_open

# Hold: one scan endpoint missed by 3.2 ps at the fast corner,
# u_output/last_index_q[7] to u_update/data_q[28]/SI, a path with no cell
# between the registers. Endpoints under 3 ps get a slow buffer beside the
# register, where they keep 50 ps of setup slack: a first pass at 1 ps left
# ingress scan endpoints at 0.2 to 2.7 ps after its reroute.
eco_hold_buffers 3.0 50 BUFx2_ASAP7_75t_R

# Slew, as sign-off measured it on the finish stage's database:
# - out_tag[15], [11], [14] and [6] (up to 560 ps at the slow corner): the
#   output register stands above the banks and the port on the south edge,
#   so each port net runs 183 um down a bank channel with no repeater, as
#   the finish stage judged it under the limit on its estimate. They get the
#   two channel repeaters that the finish stage gives the result ports.
# - a scan-out net between two repeaters, 200 um round the notch's corner
#   (374 ps at the fast corner): a repeater at the corner.
# - the scan-enable net of the ingress delay line, 50 loads from one BUFx24
#   (332 ps at the fast corner), which eco_mend_slew below mends.
# A first pass, which cloned that driver with the clone at its loads, left
# the clone's input at 325 ps, and its reroute took a bank input driven by
# one INVx1 from 320 to 323 ps. A second pass mended every net over
# 305 ps, with buffers beside weak drivers and clones half way to their
# loads: a clone's long input net rose from 245 to 323 ps, and the new
# wire into bank 0 was left with a short. Nets under 315 ps kept their
# slew through the first pass's reroute, so nets over 315 ps are mended
# here: two scan-enable drivers cloned beside themselves, and the
# inverter into bank 0 in SLVT.
repeat_result_ports BUFx4_ASAP7_75t_L
eco_repeat_long_nets
eco_mend_slew 315 16 3

# The worst setup path (+9.8 ps), scan_in[18] into bank 3's scan input,
# is left: a repeater where its wire turns round the notch gained 2.6 ps.

eco_route
eco_close
eco_report
