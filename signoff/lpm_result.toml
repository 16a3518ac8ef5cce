include = "signoff/lpm_result.limits.toml"
design = "designs/lpm_result.json"

[files]
synth = "build/lpm_result/synth.v"
odb = "build/lpm_result/7_fix.odb"
gds = "build/lpm_result/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/lpm_result/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_result/shift.sdc"]

# Partition port budgets: each side of a level boundary keeps 200 ps of the
# 1.0 ns cycle, and the top-level wire takes the rest. The candidate and slot
# inputs keep 300 ps, for the edge-8 clock gates that they enable.
[[timing.port]]
name = ["cand*", "slot*"]
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift, tester timing on every port, as at the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

# The top's default table, in the bench that tests this level where it stands
[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]
