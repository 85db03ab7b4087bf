#!/usr/bin/env bash
# Build and run the landing unit testbench
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-build/tests/landing}
sizes=${QUEUE_SIZES:-"8 32 48"}
seed=${SEED:-1}
kit_sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

passed=0
failed=0
mkdir -p "$build"

design="$rtl/nf_pkg.sv $rtl/nf_clock_gate.sv $rtl/nf_sram_counter.sv $rtl/nf_lane_skid.sv
        $rtl/nf_combine_queue.sv $rtl/nf_landing_unit.sv $rtl/nf_crossbar.sv"
models="$here/sg13g2_slgcp_1.sv $here/sram_collision_model.sv"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Lint each module on its own, the queue and the unit at every size
lint() {
  local name=$1
  shift
  local log=$build/lint_$name.log
  echo "Linting $name"
  verilator --lint-only --quiet -Wall "$@" "$here/lint.vlt" $design $models >"$log" 2>&1
  local status=$?
  [ -s "$log" ] && status=1
  [ "$status" -ne 0 ] && cat "$log"
  record "$status" "lint $name"
}

lint nf_lane_skid --top-module nf_lane_skid
lint nf_crossbar --top-module nf_crossbar
for size in $sizes; do
  lint "nf_combine_queue_$size" --top-module nf_combine_queue -GQUEUE_ENTRIES="$size"
  lint "nf_landing_unit_$size" --top-module nf_landing_unit -GQUEUE_ENTRIES="$size"
done

# Build and run one testbench configuration
run_bench() {
  local name=$1
  local size=$2
  shift 2
  local dir=$build/$name
  local log=$build/$name.log
  echo "Building $name"
  if ! verilator --binary --timing --quiet -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -GQUEUE_ENTRIES="$size" --top-module tb_landing \
      -Mdir "$dir" -o tb_landing "$@" $design "$here/sg13g2_slgcp_1.sv" "$here/tb_landing.sv" \
      >"$dir.build.log" 2>&1; then
    tail -20 "$dir.build.log"
    record 1 "build $name"
    return
  fi
  echo "Running $name"
  "$dir/tb_landing" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +cases="$repo/tests/cases/landing_saturation.txt" 2>&1 | tee "$log" | grep -E "^(RUN|PASS|FAIL|  )"
  local bench_passed
  local bench_failed
  bench_passed=$(grep -c "^PASS " "$log")
  bench_failed=$(grep -c "^FAIL " "$log")
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
  if ! grep -q "^tb_landing QUEUE_ENTRIES $size: [0-9]* passed, [0-9]* failed" "$log"; then
    tail -5 "$log"
    record 1 "$name ran to its end"
  fi
}

for size in $sizes; do
  run_bench "q$size" "$size" "$here/sram_collision_model.sv"
done

# Run once more on the kit's SRAM model
run_bench "kit32" 32 +define+FUNCTIONAL +define+KIT_SRAM \
  "$kit_sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$kit_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
