#!/bin/bash
# The simulator run must fail when an SRAM read register's clock gate misses
# the edge after a read: a copy of the RTL opens the gate one edge late, and
# the assertion in sram_sp has to stop the run.
set -uo pipefail

cd "$(dirname "$0")/.."
work=${SRAM_READ_GATE_BAD_DIR:-$PWD/build/tests/sram_read_gate}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i -e 's/^    read_q <= macro_men & macro_ren;$/&\n    read_late <= read_q;/' \
    -e 's/^  logic read_q;$/  logic read_q;\n  logic read_late;/' \
    -e 's/\.enable      (read_q),/.enable      (read_late),/' "$work/rtl/sram_sp.sv"
if ! grep -q 'enable      (read_late)' "$work/rtl/sram_sp.sv" || ! grep -q 'read_late <= read_q;' "$work/rtl/sram_sp.sv"; then
    echo "sram read gate bad input: FAIL: the late gate edit did not apply"
    exit 1
fi

BENCH_SIM_DIR=$work/run tools/bench_sim.sh "$work/rtl" dsp > "$work/out.log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "gated read register misses a change" "$work/run/dsp.log"; then
    echo "sram read gate bad input: PASS (the assertion stopped the run)"
else
    cat "$work/out.log"
    echo "sram read gate bad input: FAIL: the late gate was not caught"
    exit 1
fi
