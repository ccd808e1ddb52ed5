#!/usr/bin/env bash
# ============================================================================
# steps.sh  Continuous-integration steps and their tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "==== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "==== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Function
step lint              make lint
step lock_design_bench make bench
step mutants           make mutants
step coverage          make coverage

# Implementation through placement
step place             make place
step early             make early
step floorplan_check   make floorplan-check
step floorplan_fault   bash .ci/expect_fail.sh

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
