#!/bin/bash
# usage: tools/reset_x_check.sh [RTL_FOLDER | NETLIST] [SEED]
# Runs tests/reset_x/reset_x_tb.sv in four states on the RTL of a folder or on
# a netlist, and passes only on exit 0 with the testbench's PASS line.
set -uo pipefail

cd "$(dirname "$0")/.."
design=${1:-rtl}
seed=${2:-1}
limit=${RESET_X_TIMEOUT:-1800}
work=${RESET_X_DIR:-$PWD/build/resetx}

fail() {
    echo "reset x: FAIL: $*"
    exit 1
}

command -v poppy > /dev/null || fail "simulator poppy is not on PATH"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram=$kit/sg13g2_sram/verilog

# sources by kind of design
if [[ -d $design ]]; then
    name=$(basename "$(realpath "$design")")
    sources=$(ls "$(realpath "$design")"/*.sv 2> /dev/null) || fail "no RTL in $design"
elif [[ -f $design ]]; then
    name=$(basename "$(dirname "$(realpath "$design")")")
    sources=$(realpath "$design")
else
    fail "no design $design"
fi
run=$work/$name
mkdir -p "$run"

# cell models without timing, and the behavioural SRAM models of the macros used
macros=$(grep -oh 'RM_IHPSG13_[A-Za-z0-9_]*' $sources | sort -u)
{
    echo "-nospecify"
    echo "-DFUNCTIONAL"
    echo "$sources"
    echo "$cells" | tr ' ' '\n'
    for macro in $macros; do
        [[ -f $sram/$macro.v ]] || fail "no model for $macro"
        echo "$sram/$macro.v"
    done
    [[ -n $macros ]] && echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    realpath tests/reset_x/reset_x_tb.sv
} > "$run/files.f"

start=$(date +%s)
timeout "$limit" poppy sim -f "$run/files.f" --top reset_x_tb --seed "$seed" > "$run/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -iE "reset x:|error" "$run/sim.log" | head -20
echo "reset x: $name, seed $seed, exit $status, $seconds s, log $run/sim.log"
[[ $status -eq 124 ]] && fail "simulation ran past $limit s"
[[ $status -eq 0 ]] && grep -q "^reset x: PASS" "$run/sim.log" || fail "$name"
echo "reset x: PASS ($name)"
