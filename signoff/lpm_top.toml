include = "signoff/lpm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lpm_top/synth.v"
odb = "build/lpm_top/8_trim.odb"
gds = "build/lpm_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name = "lpm_bank"
lef = "build/lpm_bank/final_views/lpm_bank.lef"
gds = "build/lpm_bank/6_final.gds"
lib = { slow = "build/lpm_bank/final_views/lpm_bank_slow.lib", fast = "build/lpm_bank/final_views/lpm_bank_fast.lib", typical = "build/lpm_bank/final_views/lpm_bank_typical.lib" }

[[macro]]
name = "lpm_result"
lef = "build/lpm_result/final_views/lpm_result.lef"
gds = "build/lpm_result/6_final.gds"
lib = { slow = "build/lpm_result/final_views/lpm_result_slow.lib", fast = "build/lpm_result/final_views/lpm_result_fast.lib", typical = "build/lpm_result/final_views/lpm_result_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lpm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top/shift.sdc"]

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
