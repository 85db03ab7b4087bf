#!/usr/bin/env bash
# Run a testbench in the simulator and close with its count

# Words: name, build folder, file list, top module, then options for the run
set -u
name=$1
folder=$2
files=$3
top=$4
shift 4

mkdir -p "$folder"
log=$folder/$name.log
echo "$name: simulating $top from $files"
poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 4 --cache "$folder/cache" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Take the testbench's own count, and count a failed run without one as a failure
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
if [ -z "$count" ]; then
  echo "$name: the simulation gave no result (exit $status), see $log"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=${count%% passed*}
failed=${count#*, }
failed=${failed%% failed}
if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "$name: the simulator ended with exit $status"
  failed=1
fi
echo "$name: log in $log"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$status" -eq 0 ]
