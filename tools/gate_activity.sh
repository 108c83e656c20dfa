#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
design=${1:-rtl}
shift
work=${GATE_ACTIVITY_DIR:-$root/build/gate_activity}
limit=${GATE_ACTIVITY_TIMEOUT:-600}
threads=${GATE_ACTIVITY_THREADS:-2}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

mkdir -p "$work" || { echo "gate activity: FAIL: cannot make $work"; exit 1; }
work=$(realpath "$work")
counts=$work/counts.tsv
log=$work/workload.log
rm -f "$counts" "$log"

fail() {
    echo "gate activity: FAIL: $*"
    exit 1
}

command -v poppy > /dev/null || fail "simulator poppy is not on PATH"
[[ -d $design ]] || fail "no RTL folder $design"

list=$work/files.f
ls "$(realpath "$design")"/*.sv > "$list" 2> /dev/null || fail "no RTL in $design"
for file in tb/trammel_srch_bench.sv tb/trammel_srch_tb.sv tests/gate_activity/gate_activity.sv \
            "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
    [[ -f $file ]] || fail "missing $file"
    realpath "$file" >> "$list"
done

defines=(-DFUNCTIONAL)
for name in "$@"; do
    [[ $name =~ ^[A-Za-z_][A-Za-z0-9_]*(=.*)?$ ]] || fail "not a define: $name"
    defines+=("-D$name")
done

timeout "$limit" poppy sim -f "$list" "${defines[@]}" --top trammel_srch_tb \
    --threads "$threads" --build-threads "$threads" +test=workload +period_ns=8.477 > "$log" 2>&1
status=$?

verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1 | cut -d ' ' -f 2)
{
    printf 'gate\tenabled\ttotal\tunknown\tclock_out\n'
    awk '$1 == "GATE_ACTIVITY" { sub(/\.u_gate_activity$/, "", $2); print $2 "\t" $3 "\t" $4 "\t" $5 "\t" $6 }' "$log"
    printf 'bench\t%s\n' "${verdict:-none}"
    printf 'exit\t%s\n' "$status"
} > "$counts"

echo "gate activity: simulator exit $status, bench ${verdict:-none}, $(grep -c '^GATE_ACTIVITY ' "$log") gates, counts in $counts"
[[ $status -eq 0 && $verdict == PASS ]]
