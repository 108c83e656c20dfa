#!/bin/bash
# usage: tools/window_events.sh PERIOD_NS [RTL_FOLDER]
# Runs the workload in the simulator with tests/power/window_events.sv bound
# into the top, and prints the times of the wake, the last snapshot write and
# slp_corr_req, which bound the power windows (Specification, Power plan).
set -uo pipefail

cd "$(dirname "$0")/.."
period=${1:?usage: tools/window_events.sh PERIOD_NS [RTL_FOLDER]}
design=${2:-rtl}
work=${WINDOW_EVENTS_DIR:-$PWD/build/window_events}/$period

fail() {
    echo "window events: FAIL: $*"
    exit 1
}

command -v poppy > /dev/null || fail "simulator poppy is not on PATH"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$work"
list=$work/files.f
ls "$(realpath "$design")"/*.sv > "$list" 2> /dev/null || fail "no RTL in $design"
for file in tb/trammel_srch_bench.sv tb/trammel_srch_tb.sv tests/power/window_events.sv \
            "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
    [[ -f $file ]] || fail "missing $file"
    realpath "$file" >> "$list"
done
log=$work/workload.log
timeout 600 poppy sim -f "$list" -DFUNCTIONAL --top trammel_srch_tb +test=workload +period_ns="$period" > "$log" 2>&1 \
    || fail "the workload run stopped, see $log"
[[ "$(tail -n 1 "$log")" == "BENCH PASS" ]] || fail "the workload run did not pass, see $log"
grep '^EVENT ' "$log" || fail "no event in $log"
