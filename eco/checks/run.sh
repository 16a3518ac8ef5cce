#!/bin/bash
# The ECO revision's own checks, one PASS or FAIL line each
set -uo pipefail
cd "$(dirname "$0")/../.."

# Revision
# The defaults are the 1.0 ECO revision. A seed revision of release 1.1
# names its folder under the build root (ECO_FOLDER=seed/base), its label
# (ECO_REVISION=seed_base), its func SDC, the suffix of its top's sign-off
# run (_seed for lpm_top_seed), its lists of nets routed again, and
# ECO_COUNT_RESIZED=1, so that resized cells count as disturbed.
build=${BUILD_ROOT:-build}
revision=${ECO_REVISION:-eco}
revision_folder=${ECO_FOLDER:-eco}
revision_sdc=${ECO_SDC:-eco/constraints/func.sdc}
eco_root=$build/$revision_folder
signoff_dir=${ECO_SIGNOFF_DIR:-$build/signoff}
pin_order_base=${PIN_ORDER_BASE:-$build/lpm_top/pin_order.txt}
pin_order_eco=${PIN_ORDER_ECO:-$eco_root/lpm_top/pin_order.txt}
out=$build/checks/$revision
python=${PYTHON_EXE:-python3}
sta_cmd=(sta -no_init -no_splash -exit)

bad=0
names=()
while [ $# -gt 0 ]; do
    case "$1" in
        --bad) bad=1 ;;
        -*) echo "run.sh: unknown option $1"; exit 2 ;;
        *) names+=("$1") ;;
    esac
    shift
done
if [ ${#names[@]} -eq 0 ]; then
    echo "usage: eco/checks/run.sh [--bad] pin_order|disturbance|flat_timing|clock_tree..."
    echo "environment: ECO_REVISION ECO_FOLDER ECO_SDC ECO_RUN_SUFFIX ECO_ROUTED_LISTS ECO_COUNT_RESIZED"
    echo "             ECO_SIGNOFF_DIR PIN_ORDER_BASE PIN_ORDER_ECO PIN_ORDER_EDGE PIN_ORDER_NAMES"
    exit 2
fi
mkdir -p "$out/bad"

# The timing sessions read the revision's views of the top and the base's
# views of the partitions, which the ECO leaves alone
export CHECK_VIEWS_lpm_top=$eco_root/lpm_top/final_views
export CHECK_VIEWS_lpm_bank=$build/lpm_bank/final_views
export CHECK_VIEWS_lpm_result=$build/lpm_result/final_views

# A session that exits nonzero or prints no CHECK line fails
run_session() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    local lines
    lines=$(grep '^CHECK ' "$log")
    if [ -z "$lines" ] || { [ $status -ne 0 ] && ! grep -q '^CHECK FAIL' "$log"; }; then
        echo "CHECK FAIL could not run ($log): $(grep -v '^Warning' "$log" | tail -n 1)" >> "$items"
    else
        echo "$lines" >> "$items"
    fi
}

check_pin_order() {
    local eco_file=$pin_order_eco
    if [ $bad -eq 1 ]; then
        # Two neighbours of the result bus trade places on the new edge
        eco_file=$out/bad/pin_order.txt
        awk '$1 == "notch_wall" && $3 == "out_adjacency[0]" { $3 = "out_adjacency[1]"; print; next }
             $1 == "notch_wall" && $3 == "out_adjacency[1]" { $3 = "out_adjacency[0]"; print; next } { print }' \
            "$pin_order_eco" > "$eco_file" || return
        echo "bad input: out_adjacency[0] and [1] swapped on notch_wall" > "$out/bad/what"
    fi
    local options=()
    [ -n "${PIN_ORDER_EDGE:-}" ] && options+=(--reference-edge "$PIN_ORDER_EDGE")
    [ -n "${PIN_ORDER_NAMES:-}" ] && options+=(--names "$PIN_ORDER_NAMES")
    run_session "$out/pin_order.log" "$python" eco/checks/pin_order.py "$pin_order_base" "$eco_file" "${options[@]}"
}

check_disturbance() {
    local root=$build
    if [ $bad -eq 1 ]; then
        # The result partition with a database of its own and no ECO run
        root=$out/bad/root
        rm -rf "$root"
        mkdir -p "$root/$revision_folder/lpm_result"
        for level in lpm_top lpm_bank lpm_result; do ln -sfn "$(realpath "$build/$level")" "$root/$level"; done
        ln -sfn "$(realpath "$eco_root/lpm_top")" "$root/$revision_folder/lpm_top"
        ln -sfn "$(realpath "$eco_root/lpm_bank")" "$root/$revision_folder/lpm_bank"
        head -c 1048576 "$build/lpm_result/7_fix.odb" > "$root/$revision_folder/lpm_result/3_final.odb" || return
        echo "bad input: an edited lpm_result database in the ${ECO_REVISION:-ECO} folder, no lpm_result${ECO_RUN_SUFFIX:-_eco} run" > "$out/bad/what"
    fi
    local options=()
    [ -n "${ECO_FOLDER:-}" ] && options+=(--revision "$revision_folder")
    [ -n "${ECO_RUN_SUFFIX:-}" ] && options+=(--run-suffix "$ECO_RUN_SUFFIX")
    [ -n "${ECO_ROUTED_LISTS:-}" ] && options+=(--routed-lists "$ECO_ROUTED_LISTS")
    [ "${ECO_COUNT_RESIZED:-0}" = 1 ] && options+=(--count-resized)
    run_session "$out/disturbance.log" "$python" eco/checks/disturbance.py "$root" "$signoff_dir" lpm_top lpm_bank lpm_result \
        "${options[@]}"
}

check_timing() {
    local name=$1
    local extra=""
    unset CHECK_PORT_LIMIT
    if [ $bad -eq 1 ]; then
        extra=$out/bad/$name.sdc
        if [ "$name" = flat_timing ]; then
            echo 'set_clock_uncertainty -setup 180 [get_clocks core_clk]' > "$extra"
            echo "bad input: core_clk setup uncertainty 180 ps" > "$out/bad/what"
        else
            echo 'set_max_transition -clock_path 20 [all_clocks]' > "$extra"
            export CHECK_PORT_LIMIT=5
            echo "bad input: port registers within 5 ps, clock-path max transition 20 ps" > "$out/bad/what"
        fi
    fi
    for corner in slow fast typical; do
        local slew=0
        [ "$corner" = slow ] && slew=1
        run_session "$out/${name}_$corner.log" env CHECK_NAME="${revision}_$name" CHECK_LEVEL=lpm_top \
            CHECK_CORNER=$corner CHECK_IDEAL=0 CHECK_SLEW=$slew CHECK_SDC="$revision_sdc" \
            CHECK_EXTRA_SDC="$extra" "${sta_cmd[@]}" checks/$name.tcl
    done
}

status=0
for name in "${names[@]}"; do
    items=$out/$name.items
    : > "$items"
    : > "$out/bad/what"
    case "$name" in
        pin_order) check_pin_order; expected='pin order' ;;
        disturbance) check_disturbance; expected='lpm_result' ;;
        flat_timing) check_timing flat_timing; expected='setup wns' ;;
        clock_tree) check_timing clock_tree; expected='port registers' ;;
        *) echo "FAIL $name: no such check"; status=1; continue ;;
    esac
    cp "$items" "$out/$name.txt"
    total=$(grep -c '^CHECK ' "$items")
    failed=$(grep -c '^CHECK FAIL' "$items")
    first_fail=$(grep -m1 '^CHECK FAIL' "$items" | cut -d' ' -f3-)
    if [ $bad -eq 1 ]; then
        if [ "$failed" -gt 0 ] && grep -q "^CHECK FAIL .*$expected" "$items" && ! grep -q 'could not run\|missing file' "$items"; then
            echo "PASS $revision $name --bad: failed on the broken input ($(cat "$out/bad/what")), as it must: $first_fail"
        else
            echo "FAIL $revision $name --bad: the check did not fail on the broken input ($(cat "$out/bad/what"))"
            status=1
        fi
    elif [ "$total" -eq 0 ]; then
        echo "FAIL $revision $name: nothing was checked"
        status=1
    elif [ "$failed" -gt 0 ]; then
        echo "FAIL $revision $name: $first_fail ($failed of $total items failed)"
        status=1
    else
        echo "PASS $revision $name: $(grep '^CHECK PASS' "$items" | cut -d' ' -f3- | sed 's/, worst path.*//' | paste -sd';' | sed 's/;/; /g')"
    fi
done
exit $status
