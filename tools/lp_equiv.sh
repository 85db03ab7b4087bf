#!/usr/bin/env bash
# Equivalence of the landing-unit gate (P2) to the twice-patched RTL, in three proofs:
#   tail_fifth: the twice-patched combine queue with tail_hold, proved equal to it from reset
#   tail_lp:    the revision's combine queue without P1 and with tail_hold, the same
#   unit:       the revision's landing unit without P1, with tail_hold, proved equal register for
#               register to the twice-patched unit with tail_hold, its clock gates read as enables
# Words: twice-patched RTL folder, revision's RTL folder, variant list, work folder
set -u
set -o pipefail
fifth_rtl=$(realpath "$1")
lp_rtl=$(realpath "$2")
variants=$(realpath "$3")
work=$4
tools=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$tools/.." && pwd)
apply="python3 $project/scripts/apply_mutant.py $variants"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
passed=0
failed=0
start=$(date +%s)

stop() {
  echo "lp-equiv: cannot run: $1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

sources() {
  echo "$1/nf_pkg.sv" $(ls "$1"/*.sv | grep -v '/nf_pkg\.sv$')
}

# The proofs cover the landing unit, so every other source must be the twice-patched one
for file in "$fifth_rtl"/*.sv "$lp_rtl"/*.sv; do
  name=$(basename "$file")
  case $name in
    nf_landing_unit.sv | nf_combine_queue.sv | nf_lane_skid.sv) continue ;;
  esac
  cmp -s "$fifth_rtl/$name" "$lp_rtl/$name" || stop "$name differs outside the landing unit"
done
echo "lp-equiv: every source outside the landing unit equals the twice-patched one"

# Write the RTL copies, in the real folder, since the checker refuses paths through links
rm -rf "$work"
mkdir -p "$work" || stop "no folder $work"
work=$(realpath "$work")
cd "$work" || stop "no folder $work"
echo "lp-equiv: writing the RTL copies in $work"
mkdir -p fifth fifth_hold lp_p2 lp_p2_hold
cp "$fifth_rtl"/*.sv fifth/ && cp "$fifth_rtl"/*.sv fifth_hold/ && cp "$lp_rtl"/*.sv lp_p2/ || stop "the RTL folders are incomplete"
$apply tail_hold fifth_hold fifth_hold > /dev/null || stop "tail_hold does not apply to the twice-patched queue"
$apply without_p1 lp_p2 lp_p2 > /dev/null || stop "without_p1 does not apply to the revision's queue"
cp lp_p2/*.sv lp_p2_hold/
$apply tail_hold lp_p2_hold lp_p2_hold > /dev/null || stop "tail_hold does not apply to the revision's queue"

# Prove one unit: golden RTL folder, candidate RTL folder, top module, mode
prove() {
  local name=$1 golden=$2 candidate=$3 top=$4 mode=$5
  local folder=$work/$name
  echo "lp-equiv: $name: $top of $candidate against $golden, mode $mode"
  mkdir -p "$folder/in" "$folder/synth"
  if ! PLATFORM_DIR=$platform SRAM_DIR=$sram gatesyn "$tools/synth_unit.tcl" "$top" "$folder/stages" 4 10 \
      "$folder/synth" "$project/flow/sdc/flow.sdc" $(sources "$work/$candidate") > "$folder/synth/synth.log" 2>&1; then
    echo "FAIL  $name: synthesis failed, see $folder/synth/synth.log"
    failed=$((failed + 1))
    return
  fi
  local lib_flags=()
  for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$library")
  done
  if ! gatesyn ref --top "$top" -G QUEUE_ENTRIES=10 "${lib_flags[@]}" --findings "$folder/synth/findings.txt" \
      -o "$folder/in/ref.v" $(sources "$work/$golden") > "$folder/synth/ref.log" 2>&1; then
    echo "FAIL  $name: the reference was not written, see $folder/synth/ref.log"
    failed=$((failed + 1))
    return
  fi
  cp "$folder/synth/$top.v" "$folder/in/net.v"
  mv "$folder/stages" "$folder/in/stages"
  local list=""
  for library in "${libraries[@]}"; do
    list="$list${list:+, }'$library'"
  done
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$list]"
    echo "mode: $mode"
    if [ "$mode" = reset ]; then
      echo "reset: {rst_n: 0}"
      echo "reset_cycles: 2"
    else
      echo "clock_gates: as_enables"
    fi
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "constants: {scan_en: 0}"
    echo "threads: 4"
    echo "budget_wall_s: 1200"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$folder/job.yaml"
  local begin status verdict
  begin=$(date +%s)
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  verdict=$(grep -o 'Verdict: .*' "$folder/run.log" | tail -n 1 | cut -c1-160)
  if [ $status -eq 0 ] && grep -q 'Verdict: EQUIVALENT' "$folder/run.log"; then
    echo "pass  $name ($(( $(date +%s) - begin )) s): $verdict"
    passed=$((passed + 1))
  else
    echo "FAIL  $name, exit $status ($(( $(date +%s) - begin )) s): ${verdict:-no verdict, see $folder/run.log}"
    failed=$((failed + 1))
  fi
}

prove tail_fifth fifth fifth_hold nf_combine_queue reset
prove tail_lp lp_p2 lp_p2_hold nf_combine_queue reset
prove unit fifth_hold lp_p2_hold nf_landing_unit replace
echo "lp-equiv: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
