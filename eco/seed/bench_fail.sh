#!/bin/bash
# The seed run of the patched bench on the 1.0 RTL, which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

src=build/seed/src
out=build/seed/bench_fail

# Status 2 when the check cannot run, 1 when the seed run passes
cannot_run() {
    echo "SEED FAIL CHECK ERROR: $1"
    exit 2
}

for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done
bench=("$src/model/lpm_model_pkg.sv" "$src/tb/lpm_tb_if.sv" "$src/tb/lpm_bench_pkg.sv" "$src/tb/lpm_tb.sv")
for file in design.json "$src/tb/runs.txt" "${bench[@]}"; do
    [ -f "$file" ] || cannot_run "missing file $file (make seed-sources makes the patched copy)"
done
grep -q 'TARGET_SEED' "$src/model/lpm_model_pkg.sv" || cannot_run "$src/model holds no seed patch"

# The 1.0 RTL as design.json lists it
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || cannot_run "design.json lists no RTL"
if grep -q 'member_seed' "${rtl[@]}"; then
    cannot_run "the RTL of design.json already holds the member seed"
fi
read -ra plusargs < <(grep -- '+test=seed ' "$src/tb/runs.txt")
[ ${#plusargs[@]} -gt 0 ] || cannot_run "$src/tb/runs.txt has no seed run"

rm -rf "$out"
mkdir -p "$out"
echo "building the patched bench on the 1.0 RTL"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module lpm_tb \
    -Mdir "$out/obj" -o lpm_tb "${rtl[@]}" "${bench[@]}" tb/macros/*.v tb/cells/*.v \
    >"$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; cannot_run "the build failed, see $out/build.log"; }

echo "running ${plusargs[*]}"
timeout 120 "$out/obj/lpm_tb" "${plusargs[@]}" +period_ns=1.0 >"$out/run.log" 2>&1
code=$?
last=$(grep -v '^[[:space:]]*$' "$out/run.log" | grep -v '^- ' | tail -n 1)
if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|^%Error' "$out/run.log"; then
    echo "SEED FAIL CHECK FAIL: the seed run passes on the 1.0 RTL"
    exit 1
fi
grep -m 1 -E 'BENCH FAIL|^%Error' "$out/run.log" || echo "exit code $code, last line: $last"
echo "SEED FAIL CHECK PASS: the seed run fails on the 1.0 RTL, as it must"
