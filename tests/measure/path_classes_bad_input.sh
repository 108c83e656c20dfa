#!/bin/bash
# usage: tests/measure/path_classes_bad_input.sh [DEF [SLOW_SPEF FAST_SPEF]]
# The routed layout is timed once with its sign-off parasitics, and each bad
# input, and each broken copy of the table, must be rejected with the expected
# exit status and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
layout=$(realpath "${1:-build/final/trammel_srch.def}")
slow=$(realpath "${2:-build/signoff/trammel_srch/parasitics/slow_1p08V_125C.spef}")
fast=$(realpath "${3:-build/signoff/trammel_srch/parasitics/fast_1p32V_m40C.spef}")
check="${PYTHON:-python3} scripts/measure/path_classes.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/path_classes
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

expect good 0 "^all paths +[0-9]" "$layout" --spef-slow "$slow" --spef-fast "$fast" \
    --work "$work/good" --output "$work/good/classes.tsv"
table=$work/good/classes.tsv
expect missing 2 "no file" "$work/none.def" --spef-slow "$slow" --spef-fast "$fast" --work "$work/missing"
expect no_spef 2 "no SPEF" "$layout" --spef-slow "$slow" --spef-fast "$work/none.spef" --work "$work/no_spef"
expect timeout 2 "did not finish" "$layout" --spef-slow "$slow" --spef-fast "$fast" --work "$work/timeout" --timeout 2

# constraints without the clock, so that no path is timed
printf 'set_case_analysis 0 [get_ports {scan_en test_mode}]\nset_load 0.020 [all_outputs]\n' > "$work/no_clock.sdc"
expect no_clock 2 "no (setup|hold) path in the class" "$layout" --sdc "$work/no_clock.sdc" \
    --spef-slow "$slow" --spef-fast "$fast" --work "$work/no_clock"

# slow parasitics that end after 20,000 nets, at a net boundary
awk '/^\*D_NET / && ++nets > 20000 {exit} {print}' "$slow" > "$work/short.spef"
expect short_spef 2 "driven nets without parasitics" "$layout" --spef-slow "$work/short.spef" --spef-fast "$fast" \
    --work "$work/short_spef"

# the table read again, and broken copies of it
expect table 0 "^all paths +[0-9]" --table "$table"
head -n 6 "$table" > "$work/cut.tsv"
expect cut_table 2 "no matching end line" --table "$work/cut.tsv"
awk -F '\t' -v OFS='\t' 'NR == 3 {$2 = "late"} {print}' "$table" > "$work/unparsed.tsv"
expect unparsed 2 "unparsed line" --table "$work/unparsed.tsv"
awk -F '\t' -v OFS='\t' '$1 == "all paths" {$2 = "-1.0000"} {print}' "$table" > "$work/outside.tsv"
expect outside 2 "the worst setup path, .* is in no class" --table "$work/outside.tsv"

# a limit above the worst slack of every class
expect min_slack 1 "^FAIL (setup|hold) slack .* is below 0.5 ns" --table "$table" --min-slack 0.5

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
