include = "signoff/lpm_bank.limits.toml"
design = "designs/lpm_bank.json"

[files]
synth = "build/lpm_bank/synth.v"
odb = "build/lpm_bank/7_fix.odb"
gds = "build/lpm_bank/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/lpm_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_bank/shift.sdc"]

# Partition port budgets: each side of a level boundary keeps 200 ps of the
# 1.0 ns cycle, and the top-level wire takes the rest.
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

# The bank at its own ports: candidate hold, resets, coding and matching rules
[[extra_bench]]
top = "lpm_bank_tb"
files = ["model/lpm_model_pkg.sv", "tests/bank/lpm_bank_bench_pkg.sv", "tests/bank/lpm_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +resets=12"]
