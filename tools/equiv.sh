#!/usr/bin/env bash
# Equivalence of the synthesized and last netlists to the RTL
set -u
set -o pipefail
tools=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$tools/.." && pwd)
passed=0
failed=0

stop() {
  echo "equiv: cannot run: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

# Work in the real folder, because the checker refuses paths through links
mkdir -p "$EQUIV_DIR" || stop "no folder $EQUIV_DIR"
folder=$(realpath "$EQUIV_DIR")
cd "$folder" || stop "no folder $folder"
for netlist in "$EQUIV_SYNTH" "$EQUIV_LAST"; do
  [ -r "$netlist" ] || stop "no netlist $netlist"
done
read -r -a libraries <<< "$EQUIV_LIBS"

# Synthesize again with the inner stages, which guide the proofs
echo "equiv: synthesizing with stages in $folder/synth"
rm -rf synth stages
mkdir -p synth
PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2 \
SRAM_DIR=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram \
  gatesyn "$tools/synth_stages.tcl" "$folder/stages" "$EQUIV_THREADS" "$EQUIV_QUEUE_ENTRIES" \
    "$folder/synth" "$EQUIV_SDC" $EQUIV_RTL > synth/synth.log 2>&1 \
  || stop "synthesis with stages failed, see $folder/synth/synth.log"
if cmp -s synth/needlefish_na.v "$EQUIV_SYNTH"; then
  echo "equiv: the flow's netlist is this synthesis, byte for byte"
else
  echo "equiv: note: $EQUIV_SYNTH differs from a synthesis of the current RTL, so the stages guide it less"
fi

# Write the reference without the scan outputs, which the RTL ties off
echo "equiv: writing the reference"
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done
gatesyn ref --top needlefish_na -G QUEUE_ENTRIES="$EQUIV_QUEUE_ENTRIES" "${lib_flags[@]}" \
  --remove-port scan_out --findings synth/findings.txt -o synth/ref.v $EQUIV_RTL > synth/ref.log 2>&1 \
  || stop "the reference was not written, see $folder/synth/ref.log"
if grep -q -E '^(undriven|full_case|parallel_case|z) ' synth/findings.txt; then
  echo "equiv: note: the reference findings name undriven, case or z items, see synth/findings.txt"
fi

# Prove one netlist in a folder of its own, with its inputs one folder below
prove() {
  local name=$1
  local netlist=$2
  echo "equiv: $name netlist $netlist"
  rm -rf "$name"
  mkdir -p "$name/in"
  cp synth/ref.v synth/ref.v.boxes "$name/in/"
  cp -al stages "$name/in/stages"
  if ! python3 "$project/scripts/drop_ports.py" "$netlist" "$name/in/net.v" --port scan_out > "$name/ports.log" 2>&1; then
    cat "$name/ports.log"
    echo "FAIL  $name: the scan outputs could not be taken off the netlist"
    failed=$((failed + 1))
    return
  fi
  local list=""
  for library in "${libraries[@]}"; do
    list="$list${list:+, }'$library'"
  done
  cat > "$name/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'needlefish_na'
verilog_design2_top: 'needlefish_na'
liberty_files: [$list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0, scan_mode: 0}
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_BUDGET
report_json: report.json
log_file: eqcheck.log
JOB
  local start=$SECONDS
  (cd "$name" && eqcheck --config job.yaml > run.log 2>&1)
  local status=$?
  local verdict
  verdict=$(grep -o 'Verdict: .*' "$name/run.log" | tail -1 | cut -c1-160)
  echo "equiv: $name took $((SECONDS - start)) s: ${verdict:-no verdict, see $folder/$name/run.log}"
  if [ "$status" -eq 0 ]; then
    echo "pass  $name netlist equals the RTL"
    passed=$((passed + 1))
  else
    echo "FAIL  $name netlist, exit $status, see $folder/$name/run.log"
    failed=$((failed + 1))
  fi
}

prove synthesized "$EQUIV_SYNTH"
prove last "$EQUIV_LAST"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
