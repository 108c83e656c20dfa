#!/bin/bash
# usage: tools/finger_limit_edge.sh [RTL_FOLDER]
# A register write on the edge at which a search starts, in a unit bench of
# dsp_link (tests/finger_limit_edge/dsp_link_edge_tb.sv). Exits 0 only when
# the bench ran to its last line with no failed check.
# FINGER_LIMIT_EDGE_SIM may name verilator in place of the simulator.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
design=${1:-rtl}
work=${FINGER_LIMIT_EDGE_DIR:-$root/build/tests/finger_limit_edge}
sim=${FINGER_LIMIT_EDGE_SIM:-poppy}
limit=${FINGER_LIMIT_EDGE_TIMEOUT:-600}
bench=$root/tests/finger_limit_edge/dsp_link_edge_tb.sv
top=dsp_link_edge_tb
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

passed=0
failed=0

pass() {
    echo "PASS $*"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $*"
    failed=$((failed + 1))
}

finish() {
    echo "finger_limit_edge: $passed passed, $failed failed"
    [[ $failed -eq 0 && $passed -gt 0 ]] && exit 0
    exit 1
}

case $(basename "$sim") in
    poppy*) kind=poppy ;;
    verilator*) kind=verilator ;;
    *) fail "simulator: $sim is neither poppy nor verilator"; finish ;;
esac
command -v "$sim" > /dev/null || { fail "simulator: $sim is not on PATH"; finish; }

# sources: the unit, its clock gate, the kit's cell models and the bench
sources=()
for file in "$design/dsp_link.sv" "$design/clock_gate.sv" "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" "$bench"; do
    [[ -f $file ]] || { fail "sources: missing $file"; finish; }
    sources+=("$(realpath "$file")")
done

mkdir -p "$work" || { fail "work folder: cannot make $work"; finish; }
work=$(realpath "$work")
log=$work/sim.log
rm -f "$log" "$work/build.log"
printf '%s\n' "${sources[@]}" > "$work/files.f"

# build
if [[ $kind == poppy ]]; then
    timeout "$limit" "$sim" elab -f "$work/files.f" -DFUNCTIONAL --timescale 1ns/1ps --top "$top" \
        > "$work/build.log" 2>&1
    status=$?
else
    rm -rf "$work/verilator"
    timeout "$limit" "$sim" --binary --timing -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module "$top" -Mdir "$work/verilator" -f "$work/files.f" \
        > "$work/build.log" 2>&1
    status=$?
    [[ $status -eq 0 && ! -x $work/verilator/V$top ]] && status=127
fi
if [[ $status -ne 0 ]]; then
    grep -m 5 -iE "error" "$work/build.log"
    fail "build with $kind (exit $status, log $work/build.log)"
    finish
fi

# run
if [[ $kind == poppy ]]; then
    timeout "$limit" "$sim" sim -f "$work/files.f" -DFUNCTIONAL --timescale 1ns/1ps --top "$top" > "$log" 2>&1
    status=$?
else
    timeout "$limit" "$work/verilator/V$top" +verilator+error+limit+1000 > "$log" 2>&1
    status=$?
fi

# the bench's own lines, one a check
while IFS= read -r line; do
    case $line in
        "PASS "*) pass "${line#PASS }" ;;
        "FAIL "*) fail "${line#FAIL }" ;;
    esac
done < <(grep -E "^(PASS|FAIL) " "$log")
bench_checks=$((passed + failed))

# the run must reach its last line, with as many checks as it counted
done_line=$(grep -E "^DONE [0-9]+ checks$" "$log" | tail -n 1)
if [[ -z $done_line ]]; then
    fail "final line: the run did not print 'DONE N checks' (exit $status, log $log)"
elif [[ ${done_line//[^0-9]/} -ne $bench_checks ]]; then
    fail "final line: '$done_line' but $bench_checks check lines (log $log)"
fi
if [[ $status -ne 0 && $failed -eq 0 ]]; then
    fail "simulator exit $status with no failed check (log $log)"
fi
[[ $status -eq 124 ]] && fail "run: stopped after $limit s"
echo "finger_limit_edge: $kind, $design, log $log"
finish
