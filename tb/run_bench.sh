#!/usr/bin/env bash
# Needlefish-NA testbench runs
set -u

cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build/tb}
period_ns=8
mkdir -p "$build"

runs=(
  "+test=workload +seed=1"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=latency +seed=1"
  "+test=reset +seed=1"
  "+test=config +seed=1"
  "+test=saturation +seed=1"
  "+test=drains +seed=1"
  "+test=oneword +seed=1"
  "+test=contention +seed=1"
)

# build once
echo "building the testbench in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
    --top-module needlefish_na_tb -f tb/bench.f \
    -Mdir "$build/obj" -o needlefish_na_tb > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# run each, judged by its last line
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /_/g; s/=/-/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/needlefish_na_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-26s %s %6.1f s  %s\n' "$run" "$result" "$seconds" "$figures"
  if [ $result = FAIL ]; then
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
