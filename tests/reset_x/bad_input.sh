#!/bin/bash
# usage: tests/reset_x/bad_input.sh [NETLIST]
# Copies of the RTL and of the synthesized netlist in which slp_corr_req keeps
# its value through reset must fail the reset check.
set -uo pipefail

cd "$(dirname "$0")/../.."
netlist=$(realpath "${1:-build/synth/trammel_srch.v}")
work=${RESET_X_DIR:-$PWD/build/resetx}/bad_input
copy=$work/rtl_no_reset
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"
passed=0
failed=0

expect_failure() {
    local name=$1 design=$2
    RESET_X_DIR=$work tools/reset_x_check.sh "$design" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && grep -q "slp_corr_req is X or Z" "$work/$name.log"; then
        echo "ok $name: $(grep -m 1 'slp_corr_req is X or Z' "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "not ok $name (exit $status)"
        cat "$work/$name.log"
        failed=$((failed + 1))
    fi
}

if tools/reset_x_check.sh rtl > "$work/good.log" 2>&1; then
    echo "ok rtl passes"
    passed=$((passed + 1))
else
    echo "not ok rtl"
    cat "$work/good.log"
    failed=$((failed + 1))
fi

# the reset branch of slp_corr_req loses its assignment
sed -i "0,/slp_corr_req <= 1'b0;/{/slp_corr_req <= 1'b0;/d}" "$copy/slp_if.sv"
if diff -q rtl/slp_if.sv "$copy/slp_if.sv" > /dev/null; then
    echo "not ok rtl_no_reset: the copy was not changed"
    failed=$((failed + 1))
else
    expect_failure rtl_no_reset "$copy"
fi

# the flop of slp_corr_req with its clear tied off
mkdir -p "$work/netlist_no_reset"
awk '/^ *sg13g2_s?dfrbpq?_[0-9] \\u_slp_if\.slp_corr_req\$/ {flop = 1}
     flop && /\.RESET_B\(/ {sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); flop = 0}
     {print}' "$netlist" > "$work/netlist_no_reset/trammel_srch.v"
if cmp -s "$netlist" "$work/netlist_no_reset/trammel_srch.v"; then
    echo "not ok netlist_no_reset: no flop of u_slp_if.slp_corr_req in $netlist"
    failed=$((failed + 1))
else
    expect_failure netlist_no_reset "$work/netlist_no_reset/trammel_srch.v"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
