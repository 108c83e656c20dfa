#!/bin/bash
# usage: tools/clock_rate.sh [RTL_FOLDER]
# Exits 0 only when every run passed. CLOCK_RATE_CASES may name another case
# file for the unit bench, and CLOCK_RATE_SIM another build of the simulator.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
design=${1:-rtl}
work=${CLOCK_RATE_DIR:-$root/build/tests/clock_rate}
cases=${CLOCK_RATE_CASES:-$root/tests/clock_rate/drift_cases.txt}
limit=${CLOCK_RATE_TIMEOUT:-600}
sim=${CLOCK_RATE_SIM:-poppy}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog

passed=0
failed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
finish() {
    echo "clock_rate: $passed passed, $failed failed"
    [[ $failed -eq 0 && $passed -gt 0 ]] && exit 0
    exit 1
}

command -v "$sim" > /dev/null || { fail "simulator: $sim is not on PATH"; finish; }
[[ -d $design ]] || { fail "sources: no RTL folder $design"; finish; }
[[ -f $cases ]] || { fail "sources: missing case file $cases"; finish; }
cases=$(realpath "$cases")
case_lines=$(grep -c '^case ' "$cases")
rate_zero_lines=$(grep -cE '^case [^ ]+ 0 ' "$cases")
mkdir -p "$work" || { fail "work folder: cannot make $work"; finish; }
work=$(realpath "$work")

# unit benches, each with and without the grade's define
# bench, top, grade or default, expected case lines (none for the DSP link)
run_bench() {
    local bench=$1 top=$2 grade=$3 expected=$4
    local name=${bench}_$grade
    local folder=$work/$name
    local defines=(-DFUNCTIONAL)
    [[ $grade == grade ]] && defines+=(-DTRAMMEL_FAST_GRADE)
    local sources=()
    if [[ $bench == drift_est ]]; then
        sources=("$design/drift_est.sv" "$root/tests/clock_rate/drift_est_rate_tb.sv")
    else
        sources=("$design/dsp_link.sv" "$design/clock_gate.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
                 "$root/tests/clock_rate/dsp_link_rate_tb.sv")
    fi
    mkdir -p "$folder"
    rm -f "$folder"/*.log "$folder/files.f"
    for file in "${sources[@]}"; do
        [[ -f $file ]] || { fail "$name: missing $file"; return; }
        realpath "$file" >> "$folder/files.f"
    done

    timeout "$limit" "$sim" elab -f "$folder/files.f" "${defines[@]}" --timescale 1ns/1ps --top "$top" \
        > "$folder/build.log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]]; then
        grep -m 5 -i "error" "$folder/build.log"
        fail "$name: build (exit $status, log $folder/build.log)"
        return
    fi

    local log=$folder/sim.log
    timeout "$limit" "$sim" sim -f "$folder/files.f" "${defines[@]}" --timescale 1ns/1ps --top "$top" \
        +cases="$cases" > "$log" 2>&1
    status=$?

    local good bad
    good=$(grep -c '^PASS ' "$log")
    bad=$(grep -c '^FAIL ' "$log")
    grep -m 10 '^FAIL ' "$log" | sed "s/^FAIL /  $name, failed check: /"
    local done_line
    done_line=$(grep -E '^DONE [0-9]+ checks$' "$log" | tail -n 1)
    if [[ -z $done_line ]]; then
        fail "$name: the run did not print 'DONE N checks' (exit $status, log $log)"
    elif [[ ${done_line//[^0-9]/} -ne $((good + bad)) ]]; then
        fail "$name: '$done_line' but $((good + bad)) check lines (log $log)"
    elif [[ $status -eq 124 ]]; then
        fail "$name: stopped after $limit s"
    elif [[ $bad -ne 0 ]]; then
        fail "$name: $bad of $((good + bad)) checks failed (log $log)"
    elif [[ $status -ne 0 ]]; then
        fail "$name: simulator exit $status with no failed check (log $log)"
    elif [[ -n $expected ]] && ! grep -qE "^CASES $case_lines read, $((case_lines - expected)) skipped$" "$log"; then
        fail "$name: the bench did not run $expected of the $case_lines cases (log $log)"
    elif [[ -n $expected && $good -le $expected ]]; then
        fail "$name: $good checks for $expected cases (log $log)"
    else
        pass "$name: $good checks (log $log)"
    fi
}

# the locked testbench on the grade's RTL, with a case of its own
run_top() {
    local folder=$work/top_grade
    local log=$folder/sim.log
    mkdir -p "$folder"
    rm -f "$log"
    ls "$(realpath "$design")"/*.sv > "$folder/files.f" 2> /dev/null || { fail "top_grade: no RTL in $design"; return; }
    for file in tb/trammel_srch_bench.sv tb/trammel_srch_tb.sv tests/clock_rate/cases/clock_rate.txt \
                tests/clock_rate/cases/clock_rate.hex \
                "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v; do
        [[ -f $file ]] || { fail "top_grade: missing $file"; return; }
        [[ $file == *.sv || $file == *.v ]] && realpath "$file" >> "$folder/files.f"
    done
    timeout "$limit" "$sim" sim -f "$folder/files.f" -DFUNCTIONAL -DTRAMMEL_FAST_GRADE --top trammel_srch_tb \
        +test=clock_rate +cases="$root/tests/clock_rate/cases" +period_ns=6.357 > "$log" 2>&1
    local status=$?
    if [[ $status -eq 0 && "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -q "^ERROR" "$log"; then
        pass "top_grade: BENCH PASS (log $log)"
    else
        grep -m 5 "^ERROR" "$log" | sed "s/^/  top_grade: /"
        fail "top_grade: exit $status, last line '$(tail -n 1 "$log")' (log $log)"
    fi
}

run_bench drift_est drift_est_rate_tb grade "$case_lines"
run_bench drift_est drift_est_rate_tb default "$rate_zero_lines"
run_bench dsp_link dsp_link_rate_tb grade ""
run_bench dsp_link dsp_link_rate_tb default ""
run_top
finish
