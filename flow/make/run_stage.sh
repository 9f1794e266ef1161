#!/usr/bin/env bash
# Flow stage with log and time

set -uo pipefail

build=$1
stage=$2
shift 2

# Run the stage's command into its log
mkdir -p "$build/stage_logs"
log=$build/stage_logs/$stage.log
echo "[$(date +%H:%M:%S)] $stage: started, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Show the end of the log on a failure, else record the time
if (( status != 0 )); then
  tail -n 30 "$log"
  echo "[$(date +%H:%M:%S)] $stage: FAILED after $seconds s"
  exit "$status"
fi
printf '%s %d\n' "$stage" "$seconds" >> "$build/stage_times.txt"
echo "[$(date +%H:%M:%S)] $stage: done in $seconds s"
