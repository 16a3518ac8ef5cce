# lpm_top, base seed revision (1.1): the member seed made as an ECO on the
# base's final database
include = "signoff/lpm_top.limits.toml"
design = "designs/lpm_top_seed.json"
patience = 4

[vars]
build = "build"

# The patched RTL's netlist, synthesized with the top's settings
[files]
synth = "$build/seed/lpm_top/synth.v"
odb = "$build/seed/base/lpm_top/3_final.odb"
gds = "$build/seed/base/lpm_top/final.gds"

# Only the top is edited: the partitions are the base's, views and streams
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "lpm_bank"
lef = "$build/lpm_bank/final_views/lpm_bank.lef"
gds = "$build/lpm_bank/6_final.gds"
lib = { slow = "$build/lpm_bank/final_views/lpm_bank_slow.lib", fast = "$build/lpm_bank/final_views/lpm_bank_fast.lib", typical = "$build/lpm_bank/final_views/lpm_bank_typical.lib" }
report = "$build/signoff/lpm_bank/report.json"

[[macro]]
name = "lpm_result"
lef = "$build/lpm_result/final_views/lpm_result.lef"
gds = "$build/lpm_result/6_final.gds"
lib = { slow = "$build/lpm_result/final_views/lpm_result_slow.lib", fast = "$build/lpm_result/final_views/lpm_result_fast.lib", typical = "$build/lpm_result/final_views/lpm_result_typical.lib" }
report = "$build/signoff/lpm_result/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top/shift.sdc"]

# The base's final database. The 16 seed flip-flops are new sinks of the
# kept clock tree.
[frozen]
start = "$build/lpm_top/8_trim.odb"
keep = ["clock_tree", "outline"]
except = ["u_ingress.member_seed_q[0]$_SDFFE_PN0P_", "u_ingress.member_seed_q[1]$_SDFFE_PN0P_", "u_ingress.member_seed_q[2]$_SDFFE_PN0P_", "u_ingress.member_seed_q[3]$_SDFFE_PN0P_", "u_ingress.member_seed_q[4]$_SDFFE_PN0P_", "u_ingress.member_seed_q[5]$_SDFFE_PN0P_", "u_ingress.member_seed_q[6]$_SDFFE_PN0P_", "u_ingress.member_seed_q[7]$_SDFFE_PN0P_", "u_ingress.member_seed_q[8]$_SDFFE_PN0P_", "u_ingress.member_seed_q[9]$_SDFFE_PN0P_", "u_ingress.member_seed_q[10]$_SDFFE_PN0P_", "u_ingress.member_seed_q[11]$_SDFFE_PN0P_", "u_ingress.member_seed_q[12]$_SDFFE_PN0P_", "u_ingress.member_seed_q[13]$_SDFFE_PN0P_", "u_ingress.member_seed_q[14]$_SDFFE_PN0P_", "u_ingress.member_seed_q[15]$_SDFFE_PN0P_"]
reason = "the seed revision keeps the base's clock tree and outline; the 16 member seed flip-flops are the sinks that the change adds to one ungated core_clk leaf"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

# Asynchronous inputs that the specification names
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized by two flip-flops in its own domain"

# Ring command handshake between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_update.acknowledge"]
reason = "four-phase request and acknowledge of a ring command, each taken into the other clock by two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stage*_q", "u_ring.command"]
to = ["u_update.data_q", "u_update.check_flip_q", "u_update.flip_bit_q", "u_update.flip_q", "u_update.write_index", "u_update.write_target"]
reason = "staged words and command, taken by the update engine on the synchronized request and changed by the ring node only when it accepts the next command, which needs the request and the synchronized acknowledge low. A ring reset leaves them unchanged"

[[crossing]]
scheme = "qualified"
from = ["u_update.data_q"]
to = ["u_ring.counts0_q", "u_ring.counts1_q"]
reason = "counter snapshot, taken by the ring node on the synchronized acknowledge and held by the update engine until its next capture, which needs the core out of reset and a new request after the old one has fallen"
