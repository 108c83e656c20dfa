#!/bin/bash
# The power breakdown must read a small run folder and fail on each broken
# copy of it: an unknown table header, a register that no clock reaches, a
# register without activity, a netlist statement it cannot parse, and a
# missing activity file.
set -uo pipefail

cd "$(dirname "$0")/../.."
work=${POWER_BREAKDOWN_BAD_DIR:-$PWD/build/tests/power_breakdown}
rm -rf "$work"
mkdir -p "$work/good/power" "$work/good/layout" "$work/good/activity"

cat > "$work/good/layout/final.v" <<'V'
module top (clk, d, q);
 input clk;
 input d;
 output q;
 wire gclk;
 wire leaf;
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(d),
    .SCE(d),
    .CLK(clk),
    .GCLK(gclk));
 sg13g2_buf_8 clkbuf_0_gclk (.A(gclk),
    .X(leaf));
 sg13g2_sdfrbpq_1 \u_unit.held$_DFF_P_  (.CLK(leaf),
    .D(d),
    .Q(q));
 sg13g2_sdfrbpq_1 \u_unit.free$_DFF_P_  (.CLK(clk),
    .D(d),
    .Q(q));
endmodule
V
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$work/good/power/instances.tsv"
printf 'u_unit.u_gate.u_cell\tsg13g2_slgcp_1\t1e-6\t0\t0\t1e-6\n' >> "$work/good/power/instances.tsv"
printf 'clkbuf_0_gclk\tsg13g2_buf_8\t2e-6\t0\t0\t2e-6\n' >> "$work/good/power/instances.tsv"
printf 'u_unit.held$_DFF_P_\tsg13g2_sdfrbpq_1\t1e-6\t0\t0\t1e-6\n' >> "$work/good/power/instances.tsv"
printf 'u_unit.free$_DFF_P_\tsg13g2_sdfrbpq_1\t5e-6\t0\t0\t5e-6\n' >> "$work/good/power/instances.tsv"
cat > "$work/good/activity/activity.tcl" <<'T'
set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(u_unit.held\$_DFF_P_.CLK)" {2e+07 0.05}
set "::so::activity(u_unit.held\$_DFF_P_.Q)" {1e+06 0.5}
set "::so::activity(u_unit.free\$_DFF_P_.CLK)" {2e+08 0.5}
set "::so::activity(u_unit.free\$_DFF_P_.Q)" {1e+06 0.5}
T

passed=0
failed=0
expect() {
    local name=$1 want=$2 folder=$3
    python3 scripts/power_breakdown.py "$folder" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $want == pass && $status -eq 0 ]] || [[ $want == fail && $status -ne 0 ]]; then
        echo "PASS $name (exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected to $want, exit $status"
        cat "$work/$name.log"
        failed=$((failed + 1))
    fi
}

copy() {
    rm -rf "$work/$1"
    cp -r "$work/good" "$work/$1"
}

expect good pass "$work/good"
if ! grep -q "u_unit.u_gate.u_cell (from clk) *1 " "$work/good.log"; then
    echo "FAIL good: the gated register is not on its gate's branch"
    failed=$((failed + 1))
fi

copy header
sed -i '1s/total_w/total/' "$work/header/power/instances.tsv"
expect header fail "$work/header"

copy unclocked
sed -i 's/\.CLK(leaf)/.CLK(d)/' "$work/unclocked/layout/final.v"
expect unclocked fail "$work/unclocked"

copy no_activity
sed -i '/held.*\.Q)/d' "$work/no_activity/activity/activity.tcl"
expect no_activity fail "$work/no_activity"

copy netlist
sed -i 's/^ sg13g2_buf_8 clkbuf_0_gclk (.A(gclk),$/ sg13g2_buf_8 clkbuf_0_gclk .A(gclk),/' "$work/netlist/layout/final.v"
expect netlist fail "$work/netlist"

copy missing
rm "$work/missing/activity/activity.tcl"
expect missing fail "$work/missing"

echo "power breakdown bad input: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
