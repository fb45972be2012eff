#!/bin/bash
# usage: run_stage.sh LOG_DIR NAME COMMAND ...
set -uo pipefail
log_dir=$1
name=$2
shift 2
mkdir -p "$log_dir"
start=$(date +%s)
"$@" >"$log_dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 25 "$log_dir/$name.log"
  echo "$name failed after ${seconds} s, log in $log_dir/$name.log"
  exit $status
fi
printf '%-18s %6d s\n' "$name" "$seconds" >>"$log_dir/runtime.txt"
echo "$name done in ${seconds} s"
