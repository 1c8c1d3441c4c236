#!/bin/bash
# ============================================================================
# pnr_run.sh : one nextpnr-ecp5 run with its status and run time
# ============================================================================

# Usage: flow/pnr_run.sh RUN_DIR NEXTPNR_OPTION...
# The script succeeds whenever nextpnr left its log and report, so a run that
# fails timing still reaches the report stage. nextpnr's own exit status is
# kept in RUN_DIR/nextpnr.status, and timing_report.py fails on it.
set -u
run_dir=$1
shift

# stale results
mkdir -p "$run_dir"
rm -f "$run_dir"/{pnr.log,report.json,placement.tsv,mdp.config,nextpnr.status,nextpnr.out}

# place and route
# The static placer can circle in its analytical stage without end when its
# block RAMs stay stacked, so a run is stopped after four hours and fails.
time_limit=${PNR_TIME_LIMIT:-14400}
start=$(date +%s)
PLACEMENT_OUT=$run_dir/placement.tsv timeout "$time_limit" nextpnr-ecp5 "$@" \
  --report "$run_dir/report.json" --detailed-timing-report \
  --pre-route flow/placement_dump.py \
  --log "$run_dir/pnr.log" > "$run_dir/nextpnr.out" 2>&1
status=$?
echo "exit $status seconds $(( $(date +%s) - start ))" > "$run_dir/nextpnr.status"
echo "pnr_run: $run_dir exit $status"

# a run that stops before routing leaves no report
test -s "$run_dir/pnr.log" && test -s "$run_dir/report.json"
