#!/usr/bin/env bash
# ============================================================================
# steps.sh  Continuous-integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Each step writes its output to its own log, and its verdict, wall time and
# processor time to a status file, so that steps can run side by side.
step() {
    local name=$1
    shift
    echo "$*" > "$logs/$name.command"
    echo "---- $name started"
    local start=$SECONDS
    (
        "$@"
        status=$?
        times > "$logs/$name.times"
        exit $status
    ) > "$logs/$name.log" 2>&1
    local status=$?
    local verdict=passed
    [ $status -eq 0 ] || verdict=FAILED
    local cpu
    cpu=$(awk '{ total = 0
                 for (field = 1; field <= 2; field++) {
                     split($field, part, /[ms]/)
                     total += part[1] * 60 + part[2]
                 }
                 printf "%d", total }' <(tail -1 "$logs/$name.times" 2>/dev/null))
    echo "$verdict $((SECONDS - start)) ${cpu:-unknown}" > "$logs/$name.status"
    echo "---- $name $verdict in $((SECONDS - start)) s"
}

# ----------------------------------------------------------------------------
# Function and implementation, side by side
# ----------------------------------------------------------------------------
# Placement keeps NUM_THREADS, and the simulations take the other cores.
NUM_THREADS=${NUM_THREADS:-8}
cores=$(nproc)
simulation_threads=$((cores > NUM_THREADS + 1 ? cores - NUM_THREADS : 1))

function_steps() {
    export NUM_THREADS=$simulation_threads
    step lint              make lint
    step lock_design_bench make bench
    step mutants           make mutants
    step coverage          make coverage
    step eco_route_bad     make eco-route-bad
    step outline_def_bad   make outline-def-bad
}

# The place step has built or failed the placed database, so the steps that
# read it are kept from rebuilding it (-o place), at the same time.
implementation_steps() {
    step place             make place
    step early             make -o place early &
    step floorplan_check   make -o place floorplan-check &
    step floorplan_fault   bash .ci/expect_fail.sh &
    wait
}

function_steps &
implementation_steps &
wait

# ----------------------------------------------------------------------------
# Logs and tally, in step order
# ----------------------------------------------------------------------------
passed=0
failed=0
failures=""
for name in lint lock_design_bench mutants coverage eco_route_bad outline_def_bad place early floorplan_check floorplan_fault; do
    echo "==== $name: $(cat "$logs/$name.command" 2>/dev/null)"
    cat "$logs/$name.log" 2>/dev/null
    verdict=missing
    seconds="?"
    cpu="?"
    [ -f "$logs/$name.status" ] && read -r verdict seconds cpu < "$logs/$name.status"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
        echo "==== $name passed in $seconds s, $cpu s of processor time"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "==== $name FAILED in $seconds s, $cpu s of processor time"
    fi
done

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
