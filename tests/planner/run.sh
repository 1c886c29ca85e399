#!/usr/bin/env bash
# Planner unit, plan and refusal tests
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
tests=$root/tests/planner
work=$root/build/planner_tests
jobs=${PLANNER_JOBS:-6}
passed=0
failed=0
export PINPLAN_THREADS=2
# openroad's OpenMP threads sleep between parallel loops instead of spinning,
# which saves CPU time and leaves every result the same
export OMP_WAIT_POLICY=passive

pass() { echo "PASS $1"; passed=$((passed + 1)); }
failure() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() {
    echo "planner tests: $passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit $?
}

for tool in openroad tclsh timeout; do
    command -v $tool > /dev/null || { failure "$tool not found"; finish; }
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || { failure "FLOW_HOME does not hold the asap7 platform"; finish; }

rm -rf "$work"
mkdir -p "$work"

# Runner, time limit and name of every test file, in the order of the report
files=()
for name in geometry tracks segments site_classes vias route ideal match; do
    files+=("openroad 600 $name")
done
for name in refusals plan_row plan_square floorplan_sections plan_crowd transition_budget budget_fragment interface_budget clock_arrival points_master drop drop_spec ties; do
    files+=("tclsh 1800 $name")
done
files+=("tclsh 600 vias_spec")
files+=("tclsh 600 ties_spec")
files+=("tclsh 600 two_hop")
files+=("tclsh 1800 channel_floor")
files+=("openroad 1800 layer_cost")
files+=("openroad 600 mirror_seam")

# Every file runs in a process of its own and writes under its own names, so
# the files run side by side and their results are relayed afterwards in the
# order above.
run_file() {
    local runner=$1 limit=$2 name=$3
    local log=$work/$name.log
    case $runner in
        openroad) timeout "$limit" openroad -exit -no_init -no_splash "$tests/$name.tcl" > "$log" 2>&1 ;;
        tclsh) timeout "$limit" tclsh "$tests/$name.tcl" > "$log" 2>&1 ;;
    esac
    echo $? > "$work/$name.status"
}

for entry in "${files[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_file $entry &
done
wait

# Results of one file
relay() {
    local runner=$1 limit=$2 name=$3
    local log=$work/$name.log status results
    if [ ! -s "$work/$name.status" ]; then
        failure "$name: no exit status"
        return
    fi
    status=$(cat "$work/$name.status")
    results=$(grep -E '^(PASS|FAIL) ' "$log")
    while IFS= read -r line; do
        case $line in
            PASS\ *) pass "$name: ${line#PASS }" ;;
            FAIL\ *) failure "$name: ${line#FAIL }" ;;
        esac
    done <<< "$results"
    if [ "$status" -eq 124 ]; then
        failure "$name: timed out after $limit s"
    elif [ -z "$results" ]; then
        failure "$name: no results, exit $status: $(tail -2 "$log" | tr '\n' ' ')"
    elif [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
        failure "$name: exit $status: $(tail -2 "$log" | tr '\n' ' ')"
    fi
}

for entry in "${files[@]}"; do
    relay $entry
done

finish
