#!/usr/bin/env bash
# Build the top-level testbench and run every bench run, from the repository root.
# Usage: scripts/run_bench.sh [test ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
tests=${*:-workload phase paths resets handshake backpressure pilots dsp rxbus finger_limit}
period=8.477

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module trammel_srch_tb \
  --Mdir "$build/obj_main" -o trammel_srch_tb \
  rtl/*.sv tb/trammel_srch_bench.sv tb/trammel_srch_tb.sv \
  "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "build failed"; exit 1; }

passed=0
failed=0
start=$(date +%s.%N)
for test in $tests; do
  log=$build/$test.log
  "$build/obj_main/trammel_srch_tb" +test=$test +period_ns=$period +verilator+quiet > "$log" 2>&1
  if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    echo "PASS $test  $(grep FIGURE "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $test  $(grep FIGURE "$log")"
    grep -m 5 -e ERROR -e "%Error" "$log"
  fi
done
end=$(date +%s.%N)
echo "run time $(echo "$end - $start" | bc) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
