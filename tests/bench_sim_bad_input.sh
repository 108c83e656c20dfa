#!/bin/bash
# The simulator run must fail when the combiner's second squaring pass is
# moved onto the first: a copy of the RTL starts it six cycles after the
# first pass instead of one lap, and the schedule assertion has to stop the run.
set -uo pipefail

cd "$(dirname "$0")/.."
work=${BENCH_SIM_BAD_DIR:-$PWD/build/tests/bench_sim}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i -e 's/later\[0\]/later[2]/g' "$work/rtl/freq_comb.sv"
if cmp -s rtl/freq_comb.sv "$work/rtl/freq_comb.sv"; then
    echo "bench sim bad input: FAIL: the schedule edit did not apply"
    exit 1
fi

BENCH_SIM_DIR=$work/run tools/bench_sim.sh "$work/rtl" paths > "$work/out.log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "both squarer passes in one cycle" "$work/run/paths.log"; then
    echo "bench sim bad input: PASS (the assertion stopped the run)"
else
    cat "$work/out.log"
    echo "bench sim bad input: FAIL: the broken schedule was not caught"
    exit 1
fi
