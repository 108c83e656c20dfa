#!/bin/bash
# usage: tests/measure/clock_skew_bad_input.sh [DEF]
# The good layout's arrival table is measured once, and broken copies of it
# and of the layout must each be rejected with the expected exit status and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
good=$(realpath "${1:-build/cts/trammel_srch.def}")
check="${PYTHON:-python3} scripts/measure/clock_skew.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/clock_skew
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

expect good 0 "^skew" "$good" --work "$work/good"
table=$work/good/arrivals.tsv
expect missing 2 "no file" "$work/none.def" --work "$work/missing"
# The router times the clock-tree DEF on placement estimates in under 2 s, so
# the limit is set well below that.
expect timeout 2 "did not finish" "$good" --work "$work/timeout" --timeout 0.3

# the gate u_gate_peak renamed in the layout: the gate of the new name is on
# no branch list, which stops the measurement before u_gate_peak is missed
sed 's/u_gate_peak\.u_cell/u_gate_spare.u_cell/g' "$good" > "$work/no_gate.def"
expect no_gate 2 "clock gate u_gate_spare.u_cell is on no branch list" "$work/no_gate.def" --work "$work/no_gate"

# the gate u_gate_peak taken out of the layout, with its pins on every net
awk '/^COMPONENTS [0-9]+ ;/ {print "COMPONENTS", $2 - 1, ";"; next}
     /^ *- u_gate_peak\.u_cell / {next}
     {gsub(/ \( u_gate_peak\.u_cell [A-Z_]+ \)/, ""); print}' "$good" > "$work/gate_removed.def"
expect gate_removed 2 "no clock gate u_gate_peak.u_cell in" "$work/gate_removed.def" --work "$work/gate_removed"

# table of a run that broke off
head -n 4000 "$table" > "$work/broken.tsv"
expect broken_off 2 "no end line" --arrivals "$work/broken.tsv"

# a line that is not an arrival
sed '5s/\t[-0-9.]*$/\tlate/' "$table" > "$work/unparsed.tsv"
expect unparsed 2 "unparsed arrival" --arrivals "$work/unparsed.tsv"

# one register clocked 1 ns late
awk -F '\t' -v OFS='\t' '$1 == "register" && !done {$4 += 1; $5 += 1; done = 1} {print}' "$table" > "$work/late.tsv"
expect late_register 1 "register skew .* exceeds 0.5" --arrivals "$work/late.tsv" --max-skew 0.5

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
