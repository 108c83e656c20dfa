#!/bin/bash
# usage: tests/measure/dsp_timing_bad_input.sh [ROUTED_DEF [UNROUTED_DEF]]
# Each bad input must be rejected with the expected exit status and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
routed=$(realpath "${1:-build/final/trammel_srch.def}")
unrouted=$(realpath "${2:-build/cts/trammel_srch.def}")
check="${PYTHON:-python3} scripts/measure/dsp_timing.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/dsp_timing
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    $check "$@" > "$work/$name.log" 2>&1
    local actual=$?
    if [[ $actual -eq $status ]] && grep -Eq -- "$pattern" "$work/$name.log"; then
        echo "ok $name: $(grep -m 1 -E -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "not ok $name (exit $actual, expected $status)"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

expect unrouted 2 "is not routed" "$unrouted" --work "$work/unrouted"
expect no_spef 2 "no SPEF" "$routed" --parasitics "$work/none.spef" --work "$work/no_spef"

# DSP inputs that arrive 7 ns after the clock
printf 'set dsp_input_delay 7.0\nset dsp_output_delay 4.2\nsource constraints/func.sdc\n' > "$work/late_inputs.sdc"
expect late_inputs 1 "FAIL setup slack .* from the DSP ports" "$routed" --sdc "$work/late_inputs.sdc" --work "$work/late_inputs"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
