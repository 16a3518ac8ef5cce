#!/bin/bash
# Check of the top's hand-off abstract, and its failure on broken abstracts
# usage: flow/handoff/check_lef.sh [--bad] LEF [STOCK_LEF]
# With --bad it passes only if the check passes LEF and fails on the stock
# abstract (STOCK_LEF) and on four broken copies of LEF, each for the fault
# put in.
set -uo pipefail
cd "$(dirname "$0")/../.."
export LEVEL=lpm_top
: "${FLOW_HOME:?FLOW_HOME is not set}"

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
lef=${1:?usage: check_lef.sh [--bad] LEF [STOCK_LEF]}
stock=${2:-}
if [ ! -f "$lef" ]; then
    echo "FAIL lef: $lef is missing"
    exit 1
fi

run_check() {
    env CHECK_LEF="$1" openroad -exit -no_init -no_splash -threads 1 flow/handoff/check_lef.tcl 2>&1 \
        | grep -v '^\[INFO ODB-0227\]'
}

if [ $bad -eq 0 ]; then
    output=$(run_check "$lef")
    status=$?
    grep -v '^\[WARNING ODB-0176\] error: undefined layer (OVERLAP)' <<< "$output"
    if [ $status -ne 0 ] || ! grep -q '^PASS lef:' <<< "$output"; then
        exit 1
    fi
    exit 0
fi

# The copies prove something only if the original passes.
if ! grep -q '^PASS lef:' <<< "$(run_check "$lef")"; then
    echo "FAIL lef-bad: $lef itself fails the check"
    exit 1
fi

# Broken inputs: an obstruction in the notch, an obstruction over the
# result pin out_valid on its layer, no OVERLAP outline and no M5 obstruction
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
read -r pin_layer pin_rect < <(awk '
    $1 == "PIN" && $2 == "out_valid" { inside = 1 }
    inside && $1 == "LAYER" { layer = $2 }
    inside && $1 == "RECT" { print layer, $2, $3, $4, $5; exit }' "$lef")
if [ -z "${pin_rect:-}" ]; then
    echo "FAIL lef-bad: no shape of out_valid in $lef"
    exit 1
fi
awk '{ print } $0 == "  OBS" { print "    LAYER M3 ;"; print "     RECT  300 300 310 310 ;" }' "$lef" > "$work/notch.lef"
awk -v layer="$pin_layer" -v rect="$pin_rect" \
    '{ print } $0 == "  OBS" { print "    LAYER " layer " ;"; print "     RECT  " rect " ;" }' "$lef" > "$work/pin.lef"
awk '$0 == "    LAYER OVERLAP ;" { skip = 1; next } skip && $1 == "POLYGON" { next } { skip = 0; print }' "$lef" > "$work/overlap.lef"
awk '$0 == "  OBS" { obs = 1 } obs && $1 == "LAYER" { skip = ($2 == "M5") } obs && skip { next } { print }' "$lef" > "$work/hole.lef"

cases=("notch.lef:notch: obstruction on M3" "pin.lef:pin out_valid " "overlap.lef:overlap: no OVERLAP"
       "hole.lef:coverage: the obstructions on M5")
if [ -n "$stock" ]; then
    cp "$stock" "$work/stock.lef"
    cases+=("stock.lef:notch: obstruction on M7|pin out_valid |overlap: no OVERLAP")
fi
missed=0
for entry in "${cases[@]}"; do
    file=${entry%%:*}
    output=$(run_check "$work/$file")
    status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL lef-bad: the check passed $file"
        missed=1
        continue
    fi
    IFS='|' read -ra expected <<< "${entry#*:}"
    for expect in "${expected[@]}"; do
        if grep -q "^FAIL lef: $expect" <<< "$output"; then
            echo "lef-bad: $file fails as it must: $(grep -m1 "^FAIL lef: $expect" <<< "$output")"
        else
            echo "FAIL lef-bad: the check failed $file without naming '$expect'"
            missed=1
        fi
    done
    echo "lef-bad: $file: $(grep '^FAIL lef: .*faults' <<< "$output" | sed 's|^FAIL lef: [^,]*, ||')"
done
if [ -z "$stock" ]; then
    echo "lef-bad: no stock abstract given, so only the broken copies were checked"
fi
if [ $missed -ne 0 ]; then
    exit 1
fi
echo "PASS lef-bad: the check failed on every broken abstract"
