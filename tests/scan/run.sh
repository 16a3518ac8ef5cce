#!/bin/bash
# Scan shift simulation of one level's final netlist through every chain
# With --bad it runs on a broken copy and exits 0 only if the check fails on both broken chains.
set -euo pipefail
export PYTHONDONTWRITEBYTECODE=1
cd "$(dirname "$0")/../.."

usage() {
    echo "usage: tests/scan/run.sh lpm_bank|lpm_result|lpm_top [--bad] [--views DIR] [--revision DIR]" >&2
    exit 2
}

level=${1:-}
case "$level" in
    lpm_bank|lpm_result|lpm_top) ;;
    *) usage ;;
esac
shift
bad=()
views=()
revision=""
while [ $# -gt 0 ]; do
    case "$1" in
        --bad) bad=(--bad) ;;
        --views) [ $# -ge 2 ] || usage; views=(--views "$2"); shift ;;
        --revision) [ $# -ge 2 ] || usage; revision=$2; shift ;;
        *) usage ;;
    esac
    shift
done
if [ -n "$revision" ] && [ ${#views[@]} -gt 0 ]; then
    usage
fi

: "${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}"
build=${BUILD_ROOT:-build}
name=$level
if [ -n "$revision" ]; then
    name=$(echo "${revision#"$build"/}" | sed 's#^/*##; s#/*$##; s#/#_#g')_$level
fi
out=$build/scan/$name${bad:+_bad}
rm -rf "$out"
mkdir -p "$out"

# Another revision of the level (a seed revision, say): its final netlist
# and chain report stand in for the level's own in a build folder of links,
# and the levels below keep their own.
chains_build=$build
if [ -n "$revision" ]; then
    chains_build=$out/build
    report=scan_chains_final.txt
    [ -f "$revision/$level/$report" ] || report=scan_chains.txt
    [ -f "$revision/$level/$report" ] || { echo "scan $name: $revision/$level has no chain report"; exit 1; }
    [ -f "$revision/$level/final_views/$level.v" ] || { echo "scan $name: no netlist $revision/$level/final_views/$level.v"; exit 1; }
    mkdir -p "$chains_build/$level"
    ln -s "$(realpath "$revision/$level/final_views")" "$chains_build/$level/final_views"
    ln -s "$(realpath "$revision/$level/final_views")" "$chains_build/$level/views"
    ln -s "$(realpath "$revision/$level/$report")" "$chains_build/$level/$report"
    for partition in lpm_bank lpm_result; do
        [ "$partition" = "$level" ] || ln -s "$(realpath "$build/$partition")" "$chains_build/$partition"
    done
fi

# Bench sources
python3 tests/scan/scan_chains.py prepare --level "$level" --build "$chains_build" "${views[@]}" \
    --rtl rtl/lpm_top.sv --sdc "constraints/$level/shift.sdc" \
    --liberty-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" --models tb/macros/*.v \
    --out "$out" "${bad[@]}"
mapfile -t netlists < "$out/netlists.txt"

# Build
# The netlists hold gated clocks and clock gate latches, which Verilator's
# lint would stop on, so only errors stop the build.
verilator --cc --exe --build -j 4 -O1 --top-module scan_harness -Mdir "$out/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY -Wno-PINMISSING \
    --x-assign fast --x-initial fast -CFLAGS "-O1" \
    "$out/harness.sv" "${netlists[@]}" "$out/cells.v" tb/macros/*.v \
    tests/scan/scan_bench.cpp -o scan_bench > "$out/build.log" 2>&1 || {
    tail -n 20 "$out/build.log"
    echo "scan $name: the bench did not build"
    exit 1
}

# Shift and check
read -r cycles probe_cycles probe_words < "$out/bench.txt"
"$out/obj/scan_bench" "$cycles" "$probe_cycles" "$probe_words" "$out/dump.txt"
status=0
python3 tests/scan/scan_chains.py check --out "$out" | tee "$out/check.log" || status=$?

if [ ${#bad[@]} -gt 0 ]; then
    if [ "$status" -ne 1 ]; then
        echo "scan $name: the check did not fail on the broken copy"
        exit 1
    fi
    for chain in $(sed -n 's/^broken copy: chain \([0-9]*\),.*/\1/p' "$out/check.log"); do
        grep -q "^FAIL chain $chain " "$out/check.log" || {
            echo "scan $name: the check missed the fault in chain $chain"
            exit 1
        }
    done
    echo "scan $name: the check failed on the broken copy, as it must"
    exit 0
fi
exit "$status"
