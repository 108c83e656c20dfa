#!/bin/bash
# usage: tests/measure/clock_arrival_diff_bad_input.sh [DEF]
# The routed layout is measured against itself once, and broken copies of its
# arrival tables must each be rejected with the expected exit status and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
good=$(realpath "${1:-build/final/trammel_srch.def}")
check="${PYTHON:-python3} scripts/measure/clock_arrival_diff.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/clock_arrival_diff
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

expect good 0 "^above 15 ps 0 of" "$good" "$good" --work "$work/good"
start=$work/good/start/arrivals.tsv
final=$work/good/final/arrivals.tsv
expect missing 2 "no file" "$good" "$work/none.def" --work "$work/missing"
expect timeout 2 "did not finish" "$good" "$good" --work "$work/timeout" --timeout 2
expect no_table 2 "no arrival table" --arrivals-start "$start" --arrivals-final "$work/none.tsv"

# one register clocked 10 ps late, inside the limit, and 20 ps late
for late in 10 20; do
    awk -F '\t' -v OFS='\t' -v late=$late '$1 == "register" && !done {$4 += late / 1000; $5 += late / 1000; done = 1} {print}' \
        "$final" > "$work/late_$late.tsv"
done
expect late_10ps 0 "^largest difference \+10.0 ps" --arrivals-start "$start" --arrivals-final "$work/late_10.tsv"
expect late_20ps 1 "FAIL 1 clock pins moved by more than 15 ps" --arrivals-start "$start" --arrivals-final "$work/late_20.tsv"

# the first register missing, with the count in the end line to match
awk -F '\t' '$1 == "register" && !done {done = 1; next} /^# end/ {split($0, words, " "); $0 = "# end " words[3] - 1 " registers " words[5] " srams"} {print}' \
    "$final" > "$work/short.tsv"
expect missing_pin 2 "1 pins missing from the final layout" --arrivals-start "$start" --arrivals-final "$work/short.tsv"

# a line that is not an arrival
sed '5s/\t[-0-9.]*$/\tlate/' "$final" > "$work/unparsed.tsv"
expect unparsed 2 "unparsed arrival" --arrivals-start "$start" --arrivals-final "$work/unparsed.tsv"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
