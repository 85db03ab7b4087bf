#!/bin/bash
# Front-end unit tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
build=${BUILD_DIR:-build/tests/front}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
benches=${BENCHES:-"tb_ingress tb_bank_switch tb_route_lookup tb_expander tb_config_port tb_front"}

sources=(
  "$here/kit.vlt"
  "$rtl/nf_pkg.sv"
  "$rtl/nf_clock_gate.sv"
  "$rtl/nf_sram_route.sv"
  "$rtl/nf_round_robin.sv"
  "$rtl/nf_ingress.sv"
  "$rtl/nf_bank_switch.sv"
  "$rtl/nf_route_lookup.sv"
  "$rtl/nf_expander.sv"
  "$rtl/nf_config_port.sv"
  "$here/sg13g2_slgcp_1.sv"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

passed=0
failed=0
mkdir -p "$build"

for bench in $benches; do
  echo "== $bench: building"
  log="$build/$bench.log"

  # Build one bench; a bench that does not build counts as failed
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      +define+FUNCTIONAL -I"$here" --top-module "$bench" -Mdir "$build/$bench" \
      "${sources[@]}" "$here/$bench.sv" > "$log" 2>&1; then
    echo "== $bench: build failed, see $log"
    failed=$((failed + 1))
    continue
  fi

  # Run it and read its closing count
  echo "== $bench: running"
  "$build/$bench/V$bench" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 2>&1 | tee "$build/$bench.run.log"
  result=$(grep -E "^RESULT $bench [0-9]+ passed, [0-9]+ failed" "$build/$bench.run.log" | tail -1)
  if [ -z "$result" ]; then
    echo "== $bench: no result line"
    failed=$((failed + 1))
    continue
  fi
  bench_passed=$(echo "$result" | awk '{print $3}')
  bench_failed=$(echo "$result" | awk '{print $5}')
  passed=$((passed + bench_passed))
  failed=$((failed + bench_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
