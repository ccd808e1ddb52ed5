#!/usr/bin/env bash
# ============================================================================
# expect_fail.sh  Floorplan check must fail on a spoiled database
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
for fault in halo orient east_pin chain outline; do
    log=build/flow/reports/check_perturb_$fault.log
    if openroad -python -threads 4 -exit flow/check_floorplan.py build/flow/place.odb --perturb "$fault" > "$log" 2>&1; then
        echo "floorplan check passed a database spoiled by $fault"
        status=1
    elif ! grep -q '^FAIL ' "$log"; then
        echo "floorplan check stopped on $fault without a failed item"
        status=1
    else
        echo "floorplan check failed on $fault, as it must"
    fi
done
exit $status
