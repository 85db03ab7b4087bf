#!/usr/bin/env bash
# Hand-written mutants of one source file, each run through a list of testbench runs in the simulator.
# A mutant is killed when a run ends without BENCH PASS; the check passes only when the unchanged
# sources pass every run and every mutant is killed. A mutant that does not build, an unusable
# list or a run that times out stops the check with a failure.
#
# Words: check name, mutant list, runs list, RTL folder, testbench folder, mutated file name, work folder,
# and a reference RTL folder. A file name of - lets each mutant name its own file. With a reference,
# every run is a lock-step run of the mutated RTL against the reference (tools/lockstep_run.sh).
set -u
name=$1
mutants=$2
runs_file=$3
rtl=$4
tb=$5
target=$6
work=$7
reference=${8:-}
project=$(cd "$(dirname "$0")/.." && pwd)
apply="python3 $project/scripts/apply_mutant.py"

fail() {
  echo "$name: $*"
  echo "$name: FAIL"
  exit 1
}

[ -f "$mutants" ] || fail "no mutant list $mutants"
[ -f "$runs_file" ] || fail "no runs list $runs_file"
[ "$target" = - ] || [ -f "$rtl/$target" ] || fail "no $target in $rtl"
[ -z "$reference" ] || [ -d "$reference" ] || fail "no reference RTL $reference"
[ -f "$tb/bench.f" ] || fail "no bench.f in $tb"
mapfile -t runs < <(grep -v -e '^#' -e '^ *$' "$runs_file")
[ "${#runs[@]}" -gt 0 ] || fail "no runs in $runs_file"
names=$($apply "$mutants" --names) || fail "$names"

rm -rf "$work"
mkdir -p "$work"

# Run the lock-step runs until one fails; prints the failing run and its first error, or PASS
run_lockstep() {
  local folder=$1 output line
  output=$(bash "$project/tools/lockstep_run.sh" "$name" "$folder/sim" "$reference" "$folder/rtl" "$tb" \
    "$runs_file" --first-failure)
  echo "$output" > "$folder/lockstep.log"
  line=$(echo "$output" | sed -n -E "s/^$name: (FAIL|TIMEOUT|NOBENCH) +(.*[^ ]) +[0-9.]+ s .*/\1 \2/p" | head -n 1)
  case $line in
    FAIL*)
      echo "KILLED ${line#FAIL }"
      echo "$output" | grep -m 1 '^ *ERROR' | sed 's/^ */    /' ;;
    TIMEOUT* | NOBENCH*)
      echo "$line" ;;
    *)
      if echo "$output" | grep -q '^[0-9]* passed, 0 failed$'; then
        echo PASS
      else
        echo "NOBENCH $(echo "$output" | tail -n 3 | tr '\n' ' ')"
      fi ;;
  esac
}

# Build a folder of sources, then run each run until one fails; prints the failing run, or PASS
run_all() {
  local folder=$1 run log status index=0
  if [ -n "$reference" ]; then
    run_lockstep "$folder"
    return
  fi
  for run in "${runs[@]}"; do
    index=$((index + 1))
    log=$folder/run_$index.log
    # shellcheck disable=SC2086
    (cd "$folder" && timeout 600 poppy sim -f tb/bench.f --top needlefish_na_tb --timescale 1ns/1ps \
      --threads 4 --cache cache $run +period_ns=8) > "$log" 2>&1
    status=$?
    if [ $status -eq 124 ]; then
      echo "TIMEOUT $run"
      return
    fi
    if ! grep -q -e '^BENCH PASS' -e '^BENCH FAIL' -e '^ERROR' "$log"; then
      echo "NOBENCH $run (exit $status)"
      return
    fi
    if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] \
        || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "KILLED $run"
      return
    fi
  done
  echo PASS
}

prepare() {
  local folder=$1
  mkdir -p "$folder"
  cp -r "$rtl" "$folder/rtl"
  ln -s "$(cd "$tb" && pwd)" "$folder/tb"
}

# The unchanged sources pass every run
prepare "$work/unchanged"
result=$(run_all "$work/unchanged")
[ "$result" = PASS ] || fail "the unchanged sources do not pass: $result, see $work/unchanged"
echo "$name: unchanged sources pass ${#runs[@]} runs"

killed=0
survived=()
total=0
for mutant in $names; do
  total=$((total + 1))
  folder=$work/$mutant
  prepare "$folder"
  if [ "$target" = - ]; then
    message=$($apply "$mutants" "$mutant" "$rtl" "$folder/rtl") || fail "$message"
  else
    message=$($apply "$mutants" "$mutant" "$rtl/$target" "$folder/rtl/$target") || fail "$message"
  fi
  result=$(run_all "$folder")
  case $result in
    KILLED*)
      killed=$((killed + 1))
      printf '%s: %-30s killed by %s\n' "$name" "$mutant" "${result#KILLED }" ;;
    PASS)
      survived+=("$mutant")
      printf '%s: %-30s SURVIVED all %d runs\n' "$name" "$mutant" "${#runs[@]}" ;;
    *)
      fail "mutant $mutant could not be judged: $result, see $folder" ;;
  esac
done

echo "$name: $killed of $total mutants killed"
if [ "${#survived[@]}" -gt 0 ]; then
  fail "survivors: ${survived[*]}"
fi
echo "$name: PASS"
