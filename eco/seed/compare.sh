#!/bin/bash
# Next state of every register of a gate netlist against the patched RTL's
# netlist, proved by z3 (eco/seed/cone_plan.py compare).
# usage: compare.sh NETLIST.v REFERENCE.json REPORT [--bad]
# With --bad the netlist is one that must differ, and the script exits 0
# only when the comparison fails.
set -uo pipefail
cd "$(dirname "$0")/../.."
netlist=$1
reference=$2
report=$3
bad=${4:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM

libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
        "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
        "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for file in "$netlist" "$reference" "${libraries[@]}"; do
    [ -f "$file" ] || { echo "COMPARE FAIL: missing file $file"; exit 2; }
done

json=$report.json
{
    for lib in "${libraries[@]}" "$lib_dir/fakeram7_256x34.lib"; do echo "read_liberty -lib $lib"; done
    echo "read_verilog $netlist"
    echo "hierarchy -top lpm_top"
    echo "setattr -mod -unset keep_hierarchy *"
    echo "flatten"
    echo "write_json $json"
} > "$report.ys"
TMPDIR=/tmp yosys -q -s "$report.ys" > "$report.yosys.log" 2>&1 || { tail -n 20 "$report.yosys.log"; echo "COMPARE FAIL: yosys could not read $netlist"; exit 2; }

python3 eco/seed/cone_plan.py compare "$json" "$reference" "$report" "${libraries[@]}"
status=$?
if [ "$bad" = --bad ]; then
    if [ $status -eq 1 ]; then
        echo "COMPARE PASS --bad: $netlist differs from the patched netlist, as it must"
        exit 0
    fi
    echo "COMPARE FAIL --bad: $netlist was not found to differ (status $status)"
    exit 1
fi
[ $status -eq 0 ] && echo "COMPARE PASS: every register of $netlist has the patched netlist's next state"
[ $status -eq 0 ] || echo "COMPARE FAIL: $netlist (status $status), see $report"
exit $status
