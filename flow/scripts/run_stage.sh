#!/bin/sh
# Run one stage with its log and runtime
# Usage: run_stage.sh NAME LOG_DIR command...
set -e
name=$1
logs=$2
shift 2
mkdir -p "$logs"
echo "$logs/$name: started"
start=$(date +%s)
status=0
"$@" > "$logs/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "$seconds" > "$logs/$name.seconds"
if [ "$status" -ne 0 ]; then
  tail -n 20 "$logs/$name.log"
  echo "$logs/$name: failed after $seconds s"
  exit "$status"
fi
echo "$logs/$name: done in $seconds s"
