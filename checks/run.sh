#!/bin/bash
# The project's own checks beyond sign-off, one PASS or FAIL line each
set -uo pipefail
cd "$(dirname "$0")/.."

# A seed revision of release 1.1 is checked with its own top database
# (CHECKS_TOP_DB), its own output folder (CHECKS_OUT) and its name on every
# line (CHECKS_REVISION).
out=${CHECKS_OUT:-build/checks}
revision_top_db=${CHECKS_TOP_DB:-}
label=${CHECKS_REVISION:+$CHECKS_REVISION }
sta_cmd=(sta -no_init -no_splash -exit)
openroad_cmd=(openroad -exit -no_init -threads 4)
levels_all=(lpm_bank lpm_result lpm_top)

bad=0
placed=0
only_level=""
names=()
while [ $# -gt 0 ]; do
    case "$1" in
        --bad) bad=1 ;;
        --placed) placed=1 ;;
        --level) only_level="$2"; shift ;;
        -*) echo "run.sh: unknown option $1"; exit 2 ;;
        *) names+=("$1") ;;
    esac
    shift
done
if [ ${#names[@]} -eq 0 ]; then
    cat <<'USAGE'
usage: checks/run.sh [--bad] [--placed] [--level LEVEL] NAME...
names: flat_timing slvt_share utilization clock_tree eco_whatif
--bad     run each check on a broken input; it passes only if the check fails there
--placed  take a level without a final database at placement, with estimated
          parasitics and ideal clocks (a stand-in for testing, never for sign-off)
--level   time, count or measure one level alone (flat_timing, clock_tree, slvt_share)
environment: CHECKS_OUT CHECKS_TOP_DB CHECKS_REVISION (slvt_share of a seed revision)
USAGE
    exit 2
fi
mkdir -p "$out"

# Levels and their inputs
# Final views of a level: apart, in final_views/, where it has an fix stage
views_dir() {
    if [ -f "flow/$1/fix.tcl" ]; then echo "build/$1/final_views"; else echo "build/$1/views"; fi
}
has_views() {
    [ -f "$(views_dir "$1")/$1.v" ]
}

# Final database of a level (the fix stage's where the level has one), or
# with --placed its placed one
level_db() {
    if [ "$1" = lpm_top ] && [ -n "$revision_top_db" ]; then
        echo "$revision_top_db"
        return
    fi
    local final=6_final
    [ -f "flow/$1/fix.tcl" ] && final=7_fix
    [ -f "flow/$1/trim.tcl" ] && final=8_trim
    if [ -f "build/$1/$final.odb" ] || [ $placed -eq 0 ]; then
        echo "build/$1/$final.odb"
    else
        echo "build/$1/place.odb"
    fi
}

# Timing views of a level: the routed ones, or with --placed a stand-in
# written from the placed database. Sets CHECK_VIEWS_<level> and marks the
# session ideal when a stand-in is used.
standin_levels=""
use_views() {
    local level=$1
    if has_views "$level" || [ $placed -eq 0 ]; then
        return 0
    fi
    local views=$out/standin/$level
    if [ ! -f "$views/$level.v" ] || [ "build/$level/place.odb" -nt "$views/$level.v" ]; then
        env LEVEL="$level" CORNERS=slow CHECK_STAGE=place CHECK_STANDIN="$views" \
            "${openroad_cmd[@]}" checks/standin_views.tcl > "$out/standin_$level.log" 2>&1 || return 1
    fi
    export "CHECK_VIEWS_$level=$views"
    standin_levels="$standin_levels $level"
}

levels_of() {
    if [ -n "$only_level" ]; then echo "$only_level"; else echo "$@"; fi
}

# Sessions and verdicts
# Every session appends its CHECK lines to $items; one that exits nonzero
# or prints none makes the check fail.
run_session() {
    local log=$1
    shift
    local lines
    "$@" > "$log" 2>&1
    local status=$?
    lines=$(grep '^CHECK ' "$log")
    if [ -z "$lines" ] || { [ $status -ne 0 ] && ! grep -q '^CHECK FAIL' "$log"; }; then
        echo "CHECK FAIL could not run ($log): $(grep -v '^Warning' "$log" | tail -n 1)" >> "$items"
    else
        echo "$lines" >> "$items"
    fi
}

# One line for a check: PASS with its figures, or FAIL with the first miss
verdict() {
    local name=$1
    local summary=$2
    local failures
    failures=$(grep -c '^CHECK FAIL' "$items")
    if [ "$(grep -c '^CHECK ' "$items")" -eq 0 ]; then
        echo "FAIL $label$name: nothing was checked"
        return 1
    elif [ "$failures" -gt 0 ]; then
        echo "FAIL $label$name: $(grep -m1 '^CHECK FAIL' "$items" | cut -d' ' -f3-) ($failures of $(grep -c '^CHECK ' "$items") items failed)$standin_note"
        return 1
    fi
    echo "PASS $label$name: $(grep -E "$summary" "$items" | cut -d' ' -f3- | sed 's/\(hold.*\), worst path.*/\1/; s/ (build[^)]*)//' | paste -sd';' | sed 's/;/; /g')$standin_note"
    return 0
}

# Checks
check_flat_timing() {
    local level
    for level in $(levels_of lpm_top); do
        local linked=$level
        [ "$level" = lpm_top ] && linked="lpm_top lpm_bank lpm_result"
        for part in $linked; do use_views "$part" || { echo "CHECK FAIL stand-in views of $part" >> "$items"; return; }; done
        local ideal=0
        [ -n "$standin_levels" ] && ideal=1
        for corner in slow fast typical; do
            run_session "$out/flat_timing_${level}_$corner.log" env CHECK_NAME=flat_timing \
                CHECK_LEVEL="$level" CHECK_CORNER="$corner" CHECK_IDEAL=$ideal \
                CHECK_SDC="constraints/$level/func.sdc" CHECK_EXTRA_SDC="${bad_sdc:-}" \
                "${sta_cmd[@]}" checks/flat_timing.tcl
        done
    done
}

check_slvt_share() {
    local dbs=""
    for level in $(levels_of "${levels_all[@]}"); do
        local db
        db=$(level_db "$level")
        [ "$level" = lpm_bank ] && [ -n "${bad_bank_db:-}" ] && db=$bad_bank_db
        [ "$level" = lpm_top ] && [ -n "$revision_top_db" ] && [ -n "${bad_top_db:-}" ] && db=$bad_top_db
        dbs="$dbs $level=$db"
    done
    run_session "$out/slvt_share.log" env CHECK_DBS="$dbs" CHECK_ONLY_LEVEL="$only_level" \
        "${openroad_cmd[@]}" checks/slvt_share.tcl
}

check_utilization() {
    local top_db
    top_db=${bad_top_db:-$(level_db lpm_top)}
    run_session "$out/utilization.log" env \
        CHECK_PARTITION_DBS="lpm_bank=${bad_bank_floorplan:-build/lpm_bank/floorplan.odb} lpm_result=build/lpm_result/floorplan.odb" \
        CHECK_TOP_DB="$top_db" "${openroad_cmd[@]}" checks/utilization.tcl
}

check_clock_tree() {
    local level
    for level in $(levels_of "${levels_all[@]}"); do
        local linked=$level
        [ "$level" = lpm_top ] && linked="lpm_top lpm_bank lpm_result"
        standin_levels=""
        for part in $linked; do use_views "$part" || { echo "CHECK FAIL stand-in views of $part" >> "$items"; return; }; done
        local ideal=0
        [ -n "$standin_levels" ] && ideal=1
        for corner in slow fast typical; do
            local slew=0
            [ "$corner" = slow ] && slew=1
            run_session "$out/clock_tree_${level}_$corner.log" env CHECK_NAME=clock_tree \
                CHECK_LEVEL="$level" CHECK_CORNER="$corner" CHECK_IDEAL=$ideal CHECK_SLEW=$slew \
                CHECK_SDC="constraints/$level/func.sdc" CHECK_EXTRA_SDC="${bad_sdc:-}" \
                "${sta_cmd[@]}" checks/clock_tree.tcl
        done
    done
    standin_levels=""
}

check_eco_whatif() {
    local db ideal=0
    db=$(level_db lpm_top)
    [ -f "$db" ] || ideal=$placed
    for corner in slow fast; do
        run_session "$out/eco_whatif_$corner.log" env LEVEL=lpm_top CORNERS=$corner CHECK_DB="$db" \
            CHECK_SPEF="$(views_dir lpm_top)/lpm_top_$corner.spef" CHECK_IDEAL=$ideal \
            CHECK_SDC=constraints/lpm_top/func_eco_whatif.sdc CHECK_EXTRA_SDC="${bad_sdc:-}" \
            "${openroad_cmd[@]}" checks/eco_whatif.tcl
    done
}

# Broken inputs for --bad
make_bad() {
    local kind=$1 source=$2 target=$3
    env CHECK_BAD="$kind" CHECK_BAD_SOURCE="$source" CHECK_BAD_TARGET="$target" \
        "${openroad_cmd[@]}" checks/bad_inputs.tcl > "$target.log" 2>&1 || return 1
    grep '^bad input' "$target.log"
}

prepare_bad() {
    local name=$1
    local bad_dir=$out/bad
    mkdir -p "$bad_dir"
    unset bad_sdc bad_bank_db bad_bank_floorplan bad_top_db CHECK_PORT_LIMIT
    case "$name" in
        flat_timing|eco_whatif)
            # 150 ps more setup uncertainty on the core clock than the specification's
            bad_sdc=$bad_dir/$name.sdc
            echo 'set_clock_uncertainty -setup 180 [get_clocks core_clk]' > "$bad_sdc"
            echo "bad input: core_clk setup uncertainty 180 ps" ;;
        clock_tree)
            # Port registers held to 5 ps, and the clock pins to 20 ps of slew
            bad_sdc=$bad_dir/$name.sdc
            echo 'set_max_transition -clock_path 20 [all_clocks]' > "$bad_sdc"
            export CHECK_PORT_LIMIT=5
            echo "bad input: port registers within 5 ps, clock-path max transition 20 ps" ;;
        slvt_share)
            if [ -n "$revision_top_db" ]; then
                # A revision's own top is the level that its check is for
                bad_top_db=$bad_dir/lpm_top_slvt.odb
                make_bad slvt "$revision_top_db" "$bad_top_db"
            else
                bad_bank_db=$bad_dir/lpm_bank_slvt.odb
                make_bad slvt "$(level_db lpm_bank)" "$bad_bank_db"
            fi ;;
        utilization)
            bad_bank_floorplan=$bad_dir/lpm_bank_floorplan.odb
            bad_top_db=$bad_dir/lpm_top_moved.odb
            make_bad macro build/lpm_bank/floorplan.odb "$bad_bank_floorplan" &&
            make_bad move "$(level_db lpm_top)" "$bad_top_db" ;;
    esac
}

status=0
for name in "${names[@]}"; do
    items=$out/$name.items
    : > "$items"
    standin_levels=""
    standin_note=""
    if [ $bad -eq 1 ]; then
        mkdir -p "$out/bad"
        prepare_bad "$name" > "$out/bad/$name.what" || { echo "FAIL $label$name --bad: the broken input could not be made"; status=1; continue; }
        what=$(paste -sd';' "$out/bad/$name.what" | sed 's/;/; /g')
    fi
    case "$name" in
        flat_timing) check_flat_timing; summary='(slow setup|fast hold)'; expected=('setup wns') ;;
        slvt_share)
            check_slvt_share
            summary='(chip|lpm_)'
            expected=('lpm_bank .* SLVT')
            [ -n "$revision_top_db" ] && expected=('lpm_top .* SLVT') ;;
        utilization) check_utilization; summary='utilization'; expected=('lpm_bank start utilization' 'u_bank0 east to u_bank1') ;;
        clock_tree) check_clock_tree; summary='slow core_clk port|clock slew'; expected=('port registers' 'clock slew') ;;
        eco_whatif) check_eco_whatif; summary='slow setup (inputs|outputs)|fast hold all'; expected=('setup all') ;;
        *) echo "FAIL $label$name: no such check"; status=1; continue ;;
    esac
    [ $placed -eq 1 ] && standin_note=" [--placed: levels without a final database taken at placement]"
    cp "$items" "$out/$name.txt"
    line=$(verdict "$name" "$summary")
    result=$?
    if [ $bad -eq 1 ]; then
        # The broken item itself must fail, not only something else
        caught=1
        for pattern in "${expected[@]}"; do
            grep -q "^CHECK FAIL .*$pattern" "$items" || caught=0
        done
        if [ $result -ne 0 ] && [ $caught -eq 1 ] && ! grep -q 'could not run\|missing file' "$items"; then
            echo "PASS $label$name --bad: failed on the broken input ($what), as it must: $(grep "^CHECK FAIL .*${expected[0]}" "$items" | head -n 1 | cut -d' ' -f3-)"
        else
            echo "FAIL $label$name --bad: the check did not fail on the broken input ($what): $line"
            status=1
        fi
    else
        echo "$line"
        [ $result -ne 0 ] && status=1
    fi
done
exit $status
