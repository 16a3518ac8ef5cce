#!/bin/bash
# Line and branch coverage of the RTL over every run of the top-level bench
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/coverage
report=$out/report.txt
mode=all

# The routes run alone must miss the bar
if [ "${1:-}" = "--bad" ]; then
    mode=bad
    report=$out/bad/report.txt
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--bad]"
    exit 2
fi

# Status 2 when the check cannot run, 1 when the bar is missed
cannot_run() {
    echo "COVERAGE FAIL: $1"
    mkdir -p "$(dirname "$report")"
    echo "COVERAGE FAIL: $1" >"$report"
    exit 2
}

# Tools and files
for tool in verilator verilator_coverage python3 timeout; do
    command -v "$tool" >/dev/null || cannot_run "missing tool $tool"
done
for file in design.json tb/runs.txt tests/coverage/exclusions.txt tests/coverage/report.py; do
    [ -f "$file" ] || cannot_run "missing file $file"
done

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
models=(tb/macros/*.v tb/cells/*.v)
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || cannot_run "design.json lists no RTL or bench files"
for file in "${rtl[@]}" "${bench[@]}" "${models[@]}"; do
    [ -f "$file" ] || cannot_run "missing file $file"
done
for file in rtl/*.sv; do
    printf '%s\n' "${rtl[@]}" | grep -qx "$file" || cannot_run "$file is not in the design's file list, so it would not be measured"
done

mapfile -t runs < <(grep -v '^[[:space:]]*$' tb/runs.txt)
[ ${#runs[@]} -gt 0 ] || cannot_run "tb/runs.txt lists no run"
if [ $mode = bad ]; then
    mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -- '+test=routes ')
    [ ${#runs[@]} -eq 1 ] || cannot_run "tb/runs.txt has no routes run for --bad"
fi

# Build
mkdir -p "$out"
echo "building the bench with line and toggle coverage"
verilator --binary --timing --coverage-line --coverage-toggle -Wno-fatal \
    --timescale 1ns/1ps -j 4 --top-module lpm_tb -Mdir "$out/obj" -o lpm_tb \
    "${rtl[@]}" "${bench[@]}" "${models[@]}" >"$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; cannot_run "the build failed, see $out/build.log"; }

# Runs
data=$(dirname "$report")/runs
rm -rf "$data"
mkdir -p "$data"
status=$data/status.txt
: >"$status"
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    read -ra plusargs <<<"$run"
    timeout 120 "$out/obj/lpm_tb" "${plusargs[@]}" "+period_ns=$period" \
        "+verilator+coverage+file+$data/$name.dat" >"$data/$name.log" 2>&1
    code=$?
    verdict=FAIL
    if [ $code -eq 0 ] && [ -s "$data/$name.dat" ] \
        && ! grep -qE 'BENCH FAIL|^%Error|Assertion failed' "$data/$name.log" \
        && [ "$(grep -v '^[[:space:]]*$' "$data/$name.log" | grep -v '^- ' | tail -n 1)" = "BENCH PASS" ]; then
        verdict=PASS
    fi
    echo "$name $verdict" | tee -a "$status"
done

# Merge and report
dats=("$data"/*.dat)
[ -f "${dats[0]}" ] || cannot_run "no run wrote coverage data"
verilator_coverage -write "$data/merged.dat" "${dats[@]}" >"$data/merge.log" 2>&1 \
    || cannot_run "verilator_coverage could not merge the runs, see $data/merge.log"
python3 tests/coverage/report.py --data "$data/merged.dat" --status "$status" \
    --exclusions tests/coverage/exclusions.txt --report "$report" "${rtl[@]}"
