#!/bin/bash
# usage: tools/bench_sim.sh [RTL_FOLDER] [TEST ...]
# Runs the bench runs in the simulator, which stops a run on a failed
# assertion of the RTL. A run passes only on exit 0 with BENCH PASS last.
set -uo pipefail

cd "$(dirname "$0")/.."
design=${1:-rtl}
shift
tests=${*:-workload phase paths resets handshake backpressure pilots dsp rxbus finger_limit}
work=${BENCH_SIM_DIR:-$PWD/build/bench_sim}
limit=${BENCH_SIM_TIMEOUT:-600}

fail() {
    echo "bench sim: FAIL: $*"
    exit 1
}

command -v poppy > /dev/null || fail "simulator poppy is not on PATH"
[[ -d $design ]] || fail "no RTL folder $design"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

mkdir -p "$work"
list=$work/files.f
ls "$(realpath "$design")"/*.sv > "$list" 2> /dev/null || fail "no RTL in $design"
for file in tb/trammel_srch_bench.sv tb/trammel_srch_tb.sv \
            "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
    [[ -f $file ]] || fail "missing $file"
    realpath "$file" >> "$list"
done

passed=0
failed=0
for test in $tests; do
    log=$work/$test.log
    timeout "$limit" poppy sim -f "$list" -DFUNCTIONAL --top trammel_srch_tb +test=$test +period_ns=8.477 > "$log" 2>&1
    status=$?
    if [[ $status -eq 0 && "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -q -e "^ERROR" "$log"; then
        passed=$((passed + 1))
        echo "PASS $test  $(grep FIGURE "$log")"
    else
        failed=$((failed + 1))
        echo "FAIL $test (exit $status)  $(grep FIGURE "$log")"
        grep -m 3 -e "^ERROR" "$log"
    fi
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
