#!/bin/bash
# make signoff: every configuration built and signed off, with the project's
# checks, in parts that run side by side within the machine's cores
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_ROOT:-build}
out=$build/signoff_all
cores=${SIGNOFF_CORES:-15}
# Memory, in GB, that the parts' declared peaks may add up to: the machine's
# less 3 GB for the system
memory=${SIGNOFF_MEMORY_GB:-$(( $(awk '/^MemTotal/ {print int($2 / 1048576)}' /proc/meminfo) - 3 ))}
make_command=("${SIGNOFF_MAKE:-make}" -j1 --no-print-directory)
# The patched sources and the cone plan are made once, by the seed_plan
# part. Later seed targets take them as they are, because remaking them
# would empty build/seed/src under a running seed sign-off.
seed_make=("${make_command[@]}" -o seed-plan -o seed-synth -o seed-sources)

# Thread counts, as make pins them
bank_threads=${THREADS_lpm_bank:-4}
result_threads=${THREADS_lpm_result:-4}
top_threads=${THREADS_lpm_top:-12}
eco_threads=${ECO_THREADS:-4}
seed_threads=${SEED_THREADS:-8}
signoff_threads=${SIGNOFF_JOBS:-6}
handoff_threads=${HANDOFF_THREADS:-2}
# Verilator builds with -j 4 in the scan and bench scripts, and
# checks/run.sh runs openroad with 4 threads.
scan_threads=4
bench_threads=4
checks_threads=4

# Parts
# part NAME THREADS NEEDS AFTER COMMAND...: NAME starts once every part in
# NEEDS has passed and every part in AFTER has ended, and is not run when
# one of NEEDS failed. A part with a lock never runs beside another part
# with the same lock. A part declares its peak memory in GB (part_memory,
# 2 unless set), and parts start only while their sum stays within the
# budget.
# Peaks seen on the 1.1 build (runs/build_1_1.rst): the top's finish 19.5
# GB and its detailed route alike, the ECO revision's route 18.7 GB, the
# seed's plain route 15.7 GB in the router alone. The top's stages, the
# ECO revision's and the seed revisions' therefore declare 20 GB, and the
# partitions' stages, whose peaks have not been measured, 8 GB; a
# sign-off run 14 GB (below).
names=()
declare -A threads needs after lock command state started ended pid_of reason mem
part() {
    local name=$1
    names+=("$name")
    threads[$name]=$2
    needs[$name]=$3
    after[$name]=$4
    lock[$name]=${part_lock:-}
    mem[$name]=${part_memory:-2}
    shift 4
    command[$name]=$(printf '%q ' "$@")
    state[$name]=waiting
}

# Partitions side by side, then the top on their routed views
part_memory=8
part bank_views "$bank_threads" "" "" "${make_command[@]}" routed-views-lpm_bank
part result_views "$result_threads" "" "" "${make_command[@]}" routed-views-lpm_result
part_memory=20 part top_stages "$top_threads" "bank_views result_views" "" "${make_command[@]}" trim-lpm_top
part bank_final "$bank_threads" "bank_views" "" "${make_command[@]}" gds-lpm_bank final-views-lpm_bank
part result_final "$result_threads" "result_views" "" "${make_command[@]}" gds-lpm_result final-views-lpm_result
part_memory=20

# The ECO revision and the base seed revision once the top is done, the
# ECO seed revision after the ECO revision
part eco_stages "$eco_threads" "top_stages bank_final result_final" "" "${make_command[@]}" eco-gds-lpm_top eco-views-lpm_top
part_memory=4 part seed_plan "$top_threads" "top_stages" "" "${make_command[@]}" seed-plan
part seed_base_stages "$seed_threads" "seed_plan bank_final result_final" "" "${seed_make[@]}" seed-gds-base seed-views-base
part seed_eco_stages "$seed_threads" "seed_plan eco_stages" "" "${seed_make[@]}" seed-gds-eco seed-views-eco
part_memory=8 part top_final "$top_threads" "top_stages bank_final result_final" "" "${make_command[@]}" gds-lpm_top final-views-lpm_top

# Sign-off runs, beside later stages. Each run with --record writes
# runs/signoff.csv, so only one runs at a time. A top-level run was seen
# at 11.0 GB in the sign-off process alone, with a yosys child at 2.3 GB,
# and two such runs beside two seed routes (17 GB each) ran out of memory,
# so a sign-off run declares 14 GB.
part_lock=record
part_memory=14
part bank_signoff "$signoff_threads" "bank_final" "" "${make_command[@]}" signoff-lpm_bank
part result_signoff "$signoff_threads" "result_final" "" "${make_command[@]}" signoff-lpm_result
part top_signoff "$signoff_threads" "top_final" "" "${make_command[@]}" signoff-lpm_top
part eco_signoff "$signoff_threads" "eco_stages" "" "${make_command[@]}" eco-signoff-lpm_top
part seed_base_signoff "$signoff_threads" "seed_base_stages" "" "${seed_make[@]}" seed-signoff-base
part seed_eco_signoff "$signoff_threads" "seed_eco_stages" "" "${seed_make[@]}" seed-signoff-eco

# Scan shift simulation of every final netlist
part_lock=""
part_memory=2
part bank_scan "$scan_threads" "bank_final" "" "${make_command[@]}" scan-lpm_bank
part result_scan "$scan_threads" "result_final" "" "${make_command[@]}" scan-lpm_result
part top_scan "$scan_threads" "top_final" "" "${make_command[@]}" scan-lpm_top
part seed_base_scan "$scan_threads" "seed_base_stages" "" "${seed_make[@]}" seed-scan-base
part seed_eco_scan "$scan_threads" "seed_eco_stages" "" "${seed_make[@]}" seed-scan-eco

# Hand-off sets
# The sets of the later revisions copy the partitions from the base's set,
# so the four never run at once.
part_lock=handoff
part_memory=8
part handoff_base "$handoff_threads" "top_final bank_final result_final" "" "${make_command[@]}" handoff-base
part handoff_eco "$handoff_threads" "eco_stages bank_final result_final" "handoff_base" "${make_command[@]}" handoff-eco
part handoff_seed_base "$handoff_threads" "seed_base_stages" "handoff_base" "${seed_make[@]}" handoff-seed_base
part handoff_seed_eco "$handoff_threads" "seed_eco_stages" "handoff_base" "${seed_make[@]}" handoff-seed_eco

# Own checks
# Every SLVT share session writes build/checks/slvt_share/report.txt, and a
# check and its failure share a folder, so the checks run one at a time.
# The disturbance check reads the revision's sign-off report, and the pin
# checks the hand-off pin files.
part_lock=checks
part_memory=8
part checks "$checks_threads" "top_final" "" "${make_command[@]}" checks
part checks_fail "$checks_threads" "top_final" "checks" "${make_command[@]}" checks-fail
part eco_checks "$handoff_threads" "eco_stages" "eco_signoff handoff_base handoff_eco" "${make_command[@]}" eco-checks
part eco_checks_fail "$handoff_threads" "eco_stages" "eco_checks" "${make_command[@]}" eco-checks-fail
part seed_base_checks "$checks_threads" "seed_base_stages" "seed_base_signoff" "${seed_make[@]}" seed-checks-base
part seed_base_checks_fail "$checks_threads" "seed_base_stages" "seed_base_checks" "${seed_make[@]}" seed-checks-fail-base
part seed_eco_checks "$checks_threads" "seed_eco_stages" "seed_eco_signoff handoff_eco handoff_seed_eco" "${seed_make[@]}" seed-checks-eco
part seed_eco_checks_fail "$checks_threads" "seed_eco_stages" "seed_eco_checks" "${seed_make[@]}" seed-checks-fail-eco

# Bench runs of the RTL; both four-state runs use build/fourstate
part_lock=fourstate
part_memory=2
part fourstate 1 "" "" tests/fourstate/run.sh
part fourstate_bad 1 "" "fourstate" tests/fourstate/run.sh --bad
part_lock=""
part coverage "$bench_threads" "" "" tests/coverage/run.sh

# The patched copy's own runs, after seed_plan has made the copy, and the
# seed run's failure on the 1.0 RTL (Verilator -j 2)
part seed_fourstate 1 "seed_plan" "" build/seed/src/tests/fourstate/run.sh
part seed_coverage "$bench_threads" "seed_plan" "" build/seed/src/tests/coverage/run.sh
part seed_bench_fail 2 "seed_plan" "" eco/seed/bench_fail.sh
part seed_compare_fail 1 "seed_plan top_final" "" "${seed_make[@]}" seed-compare-fail

# Hook: further runs of the patched bench, each a make target named in
# SEED_BENCH_TARGETS (eco/seed/checks.mk)
for target in ${SEED_BENCH_TARGETS:-}; do
    part "bench_$target" "$bench_threads" "seed_plan" "" "${seed_make[@]}" "$target"
done

# Scheduler
mkdir -p "$out/logs"
: > "$out/parts.txt"
set -m
whole_start=$(date +%s)
used=0
peak=0
used_memory=0
peak_memory=0
declare -A held

clock() {
    date -d "@$1" '+%F %T'
}
span() {
    printf '%d:%02d:%02d' $(($1 / 3600)) $(($1 % 3600 / 60)) $(($1 % 60))
}

finish() {
    local name=$1 result=$2
    ended[$name]=$(date +%s)
    state[$name]=$result
    if [ -n "${started[$name]:-}" ]; then
        used=$((used - threads[$name]))
        used_memory=$((used_memory - mem[$name]))
        [ -n "${lock[$name]}" ] && unset "held[${lock[$name]}]"
        printf '%-22s %7s  %s  %s  %9s  %s\n' "$name" "${threads[$name]}" "$(clock "${started[$name]}")" \
            "$(clock "${ended[$name]}")" "$(span $((ended[$name] - started[$name])))" "$result" >> "$out/parts.txt"
    else
        printf '%-22s %7s  %-19s  %-19s  %9s  %s\n' "$name" "${threads[$name]}" - - - "not run (${reason[$name]})" >> "$out/parts.txt"
    fi
    echo "signoff_all: $name $result${reason[$name]:+ (${reason[$name]})}"
}

start() {
    local name=$1
    started[$name]=$(date +%s)
    state[$name]=running
    used=$((used + threads[$name]))
    used_memory=$((used_memory + mem[$name]))
    [ "$used_memory" -gt "$peak_memory" ] && peak_memory=$used_memory
    [ "$used" -gt "$peak" ] && peak=$used
    [ -n "${lock[$name]}" ] && held[${lock[$name]}]=$name
    echo "signoff_all: $name started, $used of $cores cores and $used_memory of $memory GB in use (log $out/logs/$name.log)"
    eval "${command[$name]}" > "$out/logs/$name.log" 2>&1 &
    pid_of[$!]=$name
}

stop_all() {
    local pid
    for pid in "${!pid_of[@]}"; do
        kill -TERM -- "-$pid" 2>/dev/null
    done
    echo "signoff_all: stopped"
    exit 130
}
trap stop_all INT TERM

for name in "${names[@]}"; do
    if [ "${threads[$name]}" -gt "$cores" ]; then
        reason[$name]="${threads[$name]} threads, more than the $cores cores"
        finish "$name" skipped
    elif [ "${mem[$name]}" -gt "$memory" ]; then
        reason[$name]="${mem[$name]} GB, more than the $memory GB budget"
        finish "$name" skipped
    fi
done

while true; do
    # Parts that can no longer run, and those that need them
    changed=1
    while [ "$changed" -eq 1 ]; do
        changed=0
        for name in "${names[@]}"; do
            [ "${state[$name]}" = waiting ] || continue
            for need in ${needs[$name]}; do
                case "${state[$need]}" in
                    failed|skipped) reason[$name]="needs $need"; finish "$name" skipped; changed=1; break ;;
                esac
            done
        done
    done

    # Ready parts in the order above, within the cores
    for name in "${names[@]}"; do
        [ "${state[$name]}" = waiting ] || continue
        ready=1
        for need in ${needs[$name]}; do
            [ "${state[$need]}" = passed ] || ready=0
        done
        for before in ${after[$name]}; do
            case "${state[$before]}" in waiting|running) ready=0 ;; esac
        done
        [ -n "${lock[$name]}" ] && [ -n "${held[${lock[$name]}]:-}" ] && ready=0
        [ $((used + threads[$name])) -le "$cores" ] || ready=0
        [ $((used_memory + mem[$name])) -le "$memory" ] || ready=0
        [ "$ready" -eq 1 ] && start "$name"
    done

    if [ ${#pid_of[@]} -eq 0 ]; then
        # Nothing runs, so anything still waiting waits on itself
        for name in "${names[@]}"; do
            if [ "${state[$name]}" = waiting ]; then
                reason[$name]="its parts before it never ended"
                finish "$name" skipped
            fi
        done
        break
    fi

    wait -n -p finished
    status=$?
    name=${pid_of[$finished]}
    unset "pid_of[$finished]"
    if [ "$status" -eq 0 ]; then
        finish "$name" passed
        grep -hE '^(PASS|FAIL|SIGNOFF |scan |handoff: )' "$out/logs/$name.log" | sed "s/^/  $name: /"
    else
        finish "$name" failed
        tail -n 20 "$out/logs/$name.log" | sed "s/^/  $name: /"
    fi
done

# Record
whole_end=$(date +%s)
failed=()
skipped=()
for name in "${names[@]}"; do
    case "${state[$name]}" in
        failed) failed+=("$name") ;;
        skipped) skipped+=("$name") ;;
    esac
done
{
    echo "Wall time of make signoff, written by flow/common/signoff_all.sh"
    echo
    printf '%-22s %7s  %-19s  %-19s  %9s  %s\n' part threads start end wall result
    sort -k3,4 "$out/parts.txt"
    printf '%-22s %7s  %s  %s  %9s  %s\n' whole "$peak" "$(clock "$whole_start")" "$(clock "$whole_end")" \
        "$(span $((whole_end - whole_start)))" "${#failed[@]} of ${#names[@]} parts failed, ${#skipped[@]} not run"
    echo
    echo "The whole's threads are the most in use at once, of $cores cores; the parts' declared"
    echo "memory peaked at $peak_memory of a $memory GB budget."
} > "$out/wall_time.txt"
mkdir -p runs
cp "$out/wall_time.txt" runs/signoff_wall_time.txt
cat "$out/wall_time.txt"

if [ ${#failed[@]} -gt 0 ] || [ ${#skipped[@]} -gt 0 ]; then
    [ ${#failed[@]} -gt 0 ] && echo "make signoff: failed: ${failed[*]}"
    [ ${#skipped[@]} -gt 0 ] && echo "make signoff: not run:$(for name in "${skipped[@]}"; do printf ' %s (%s)' "$name" "${reason[$name]}"; done)"
    exit 1
fi
echo "make signoff: every part passed"
