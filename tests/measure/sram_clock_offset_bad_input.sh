#!/bin/bash
# usage: tests/measure/sram_clock_offset_bad_input.sh [DEF]
# The good layout's arrival table is measured once, and broken copies of it
# must each be rejected with the expected exit status and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
good=$(realpath "${1:-build/cts/trammel_srch.def}")
check="${PYTHON:-python3} scripts/measure/sram_clock_offset.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/sram_clock_offset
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

expect good 0 "^SRAM mean arrival" "$good" --work "$work/good"
table=$work/good/arrivals.tsv

# every SRAM clocked 0.4 ns later
awk -F '\t' -v OFS='\t' '$1 == "sram" {$4 += 0.4; $5 += 0.4} {print}' "$table" > "$work/late.tsv"
expect late_srams 1 "less than 0.5 ns" --arrivals "$work/late.tsv"

# u_peaks missing, with the count in the end line to match
awk -F '\t' '$1 == "sram" && $2 ~ /^u_peaks\./ {next} /^# end/ {split($0, words, " "); $0 = "# end " words[3] " registers 9 srams"} {print}' "$table" > "$work/nine.tsv"
expect missing_sram 2 "missing \['u_peaks" --arrivals "$work/nine.tsv"

expect no_table 2 "no arrival table" --arrivals "$work/none.tsv"

# the fast corner measures; a corner that the flow's settings do not have does not
expect fast_corner 0 "mean arrival [0-9.]+ ns \(fast corner\)" "$good" --corner fast --min-lead 0 --work "$work/fast"
expect unknown_corner 2 "CORNER is typical, not one of slow fast" "$good" --corner typical --work "$work/typical"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
