#!/usr/bin/env bash
# Build the design at LANES 14 and 20 and run a short bench run on each, outside sign-off.
# Usage: scripts/run_lanes.sh [test ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
tests=${*:-rxbus paths}

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

mkdir -p "$build"
cd "$root"
passed=0
failed=0
for lanes in 14 20; do
  obj=$build/obj_lanes$lanes
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DLANES=$lanes --top-module trammel_srch_lanes_tb \
    --Mdir "$obj" -o trammel_srch_lanes_tb \
    rtl/*.sv tb/trammel_srch_bench.sv tb/trammel_srch_lanes_tb.sv \
    "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells \
    > "$build/lanes$lanes.build.log" 2>&1 || { tail -20 "$build/lanes$lanes.build.log"; echo "FAIL lanes $lanes (build)"; failed=$((failed + 1)); continue; }
  for test in $tests; do
    log=$build/lanes$lanes.$test.log
    "$obj/trammel_srch_lanes_tb" +test=$test +period_ns=8.477 +verilator+quiet > "$log" 2>&1
    if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      passed=$((passed + 1))
      echo "PASS lanes $lanes $test  $(grep FIGURE "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL lanes $lanes $test  $(grep FIGURE "$log")"
      grep -m 5 -e ERROR -e "%Error" "$log"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
