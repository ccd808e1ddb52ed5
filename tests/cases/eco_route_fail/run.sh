#!/usr/bin/env bash
# ============================================================================
# run.sh  eco_route on a routed chain with and without a short
# ============================================================================
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: run.sh WORK_FOLDER"
    exit 1
fi
work=$(realpath -m "$1")
threads=${ECO_ROUTE_BAD_THREADS:-2}
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/eco_route_fail

if [ ! -d "${FLOW_HOME:-}/platforms/asap7" ]; then
    echo "eco_route_fail: no ASAP7 platform under FLOW_HOME"
    exit 1
fi
if ! command -v openroad > /dev/null; then
    echo "eco_route_fail: no openroad"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/reports"

# Every OpenROAD session of the case stays under 4 GB.
ulimit -v 4194304

# The stage reads no Liberty, so KIT_DIR only has to be set.
export FLOW_HOME
export KIT_DIR=$work/kit FLOW_VTS=L NUM_THREADS=$threads

# ----------------------------------------------------------------------------
# Routed chain and its spoiled copy
# ----------------------------------------------------------------------------
if ! BUILD=$work REPORTS=$work/reports \
        openroad -no_init -threads "$threads" -exit $case_dir/build.tcl > "$work/build.log" 2>&1; then
    echo "eco_route_fail: the case was not built, see $work/build.log"
    exit 1
fi
grep '^build:' "$work/build.log"

# ----------------------------------------------------------------------------
# Stage on each database
# ----------------------------------------------------------------------------
# Two router rounds, under which the short stays unless its nets are ripped up.
export DRT_ROUNDS=1 DRT_GCELL=1140 ECO_DRT_THREADS=$threads

stage() {
    local name=$1 database=$2 rounds=$3
    mkdir -p "$work/$name/reports"
    : > "$work/$name/reports/eco_summary.txt"
    BUILD=$work/$name REPORTS=$work/$name/reports ECO_ROUTE_INPUT=$work/$database.odb ECO_RIPUP_ROUNDS=$rounds \
        openroad -no_init -threads "$threads" -exit flow/eco_route.tcl > "$work/$name/eco_route.log" 2>&1
}

clean_line='^session [0-9]+: [0-9]+ nets ripped up, detailed routing rounds: [0-9]+, violations: 0, every net routed: yes$'
status=0

# Clean chain, no rip-up
summary=$work/clean/reports/eco_summary.txt
if ! stage clean clean 0; then
    echo "eco_route clean: failed on the clean chain, see $work/clean/eco_route.log"
    status=1
elif ! grep -Eq "$clean_line" "$summary"; then
    echo "eco_route clean: passed without a clean summary line, see $summary"
    status=1
else
    echo "eco_route clean: passed, as it must: $(grep -Em1 "$clean_line" "$summary")"
fi

# Short, no rip-up
log=$work/spoiled/eco_route.log
pattern='eco_route: [0-9]+ routing violations remain in session 0'
if stage spoiled spoiled 0; then
    echo "eco_route spoiled: passed a database with a short"
    status=1
elif ! grep -Eq "$pattern" "$log"; then
    echo "eco_route spoiled: failed without the line /$pattern/, see $log"
    status=1
elif ! grep -Eq 'srcs: net:q_[23] net:q_[23]$' "$work/spoiled/reports/eco_drc.rpt"; then
    echo "eco_route spoiled: failed, but no marker lies between q_2 and q_3, see $work/spoiled/reports/eco_drc.rpt"
    status=1
else
    echo "eco_route spoiled: failed, as it must: $(grep -Em1 "$pattern" "$log")"
fi

# Short, one rip-up round
# The second session rips up the nets that the first one's markers name
# and must end clean.
summary=$work/ripup/reports/eco_summary.txt
if ! stage ripup spoiled 1; then
    echo "eco_route ripup: failed with one rip-up round, see $work/ripup/eco_route.log"
    status=1
elif ! grep -Eq '^session 1: [1-9][0-9]* nets ripped up, .*violations: 0, every net routed: yes$' "$summary"; then
    echo "eco_route ripup: passed without a clean second session, see $summary"
    status=1
else
    echo "eco_route ripup: passed, as it must: $(grep -Em1 '^session 1:' "$summary")"
fi

echo "eco_route_fail: $SECONDS s"
exit $status
