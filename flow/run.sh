#!/bin/bash
# usage: run.sh FLOW_DIR STAGE COMMAND...
# Runs one stage with its log, and records its run time.
set -o pipefail
flow_dir=$1
stage=$2
shift 2
mkdir -p "$flow_dir/logs" "$flow_dir/reports"
start=$(date +%s)
"$@" 2>&1 | tee "$flow_dir/logs/$stage.log" > /dev/null
status=$?
seconds=$(( $(date +%s) - start ))
printf '%-16s %6d s  exit %d  %s\n' "$stage" "$seconds" "$status" "$(date -u +%FT%TZ)" >> "$flow_dir/reports/run_times.txt"
grep -E '^(slow|fast): |\[(INFO|ERROR) FLW-' "$flow_dir/logs/$stage.log" || true
if [ $status -ne 0 ]; then
  tail -20 "$flow_dir/logs/$stage.log" >&2
  echo "run.sh: stage $stage failed, see $flow_dir/logs/$stage.log" >&2
fi
exit $status
