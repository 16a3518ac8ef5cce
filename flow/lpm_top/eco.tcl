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
# the clone's input at 325 ps, and the reroute took a bank input from
# 320 ps to 323 ps; about 30 other nets stood between 290 and 320 ps.
# Every net with a load over 305 ps is therefore mended: 11 before this
# stage, among them four scan-enable nets of the ingress registers and
# flip-flops or single inverters driving long wires.
repeat_result_ports BUFx4_ASAP7_75t_L
eco_repeat_long_nets
eco_mend_slew 305 16 BUFx4_ASAP7_75t_L 10

# Setup: the worst path, +9.8 ps at the slow corner, runs from scan_in[18]
# into bank 3's scan input, and flat timing of every level read it 16.6 ps
# short (the bank's own hold buffers on that input). Its wire round the
# notch's corner reached the next repeater at 199 ps of slew. Two-pin nets
# on paths under 20 ps whose load sees over 150 ps get a repeater where
# the net turns.
eco_repeat_slow_path_nets 20 150

eco_route
eco_close
eco_report
