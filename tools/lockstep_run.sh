#!/usr/bin/env bash
# Lock-step runs of the low-power RTL against the twice-patched RTL in the simulator

# Words: check name, work folder, reference RTL, low-power RTL, testbench folder, runs list, and
# --first-failure to stop at the first run that does not pass
set -u
name=$1
work=$2
ref=$3
lp=$4
tb=$5
runs_file=$6
first_failure=${7:-}
project=$(cd "$(dirname "$0")/.." && pwd)

[ -f "$runs_file" ] || { echo "$name: no runs list $runs_file"; echo "0 passed, 1 failed"; exit 1; }
mapfile -t runs < <(grep -v -e '^#' -e '^ *$' "$runs_file")

# Write the renamed trees beside the links to the testbench and tests/lp
mkdir -p "$work"
if ! python3 "$project/scripts/lockstep_sources.py" --ref "$ref" --lp "$lp" --tb "$tb" --out "$work" > "$work/sources.log" 2>&1; then
  cat "$work/sources.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each, judged by the bench's verdict and the lock-step's errors
passed=0
failed=0
for run in "${runs[@]}"; do
  top=needlefish_na_tb
  options=$run
  if [ "${run:0:1}" != "+" ]; then
    top=${run%% *}
    options=${run#"$top"}
  fi
  log=$work/$(echo "$run" | sed 's/+//g; s/^ *//; s/ /_/g; s/=/-/g').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  (cd "$work" && timeout 600 poppy sim -f lockstep/lockstep.f --top "$top" --timescale 1ns/1ps \
    --threads 4 --cache cache $options +period_ns=8) > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    result=TIMEOUT
  elif ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' -e '^ERROR' "$log"; then
    result=NOBENCH
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '%Error' "$log"; then
    result=PASS
  else
    result=FAIL
  fi
  open=$(sed -n 's/^- unit [0-9]* gate: open at \([0-9]*\) of \([0-9]*\) edges.*/\1/p' "$log" | tr '\n' ' ')
  edges=$(sed -n 's/^- unit 0 gate: open at [0-9]* of \([0-9]*\) edges.*/\1/p' "$log")
  printf '%s: %-7s %-28s %5.1f s  unit gates open %sof %s edges\n' "$name" "$result" "$run" "$seconds" "$open" "$edges"
  if [ $result = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    grep -m 3 -e '^ERROR' "$log" | sed 's/^/    /'
    [ $result = NOBENCH ] && tail -n 5 "$log" | sed 's/^/    /'
    echo "    log: $log"
    [ "$first_failure" = --first-failure ] && break
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
