#!/bin/bash
# scripts/signoff_rows.py --check must fail on rows of a configuration without
# a file at HEAD and on a missing or headless table, and pass once --retire
# has moved such rows out.
set -uo pipefail

cd "$(dirname "$0")/.."
work=${SIGNOFF_ROWS_BAD_DIR:-$PWD/build/tests/signoff_rows}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {   # expect NAME pass|fail PATTERN ARGUMENTS...
    local name=$1 wanted=$2 pattern=$3
    shift 3
    python3 scripts/signoff_rows.py "$@" > "$work/$name.out" 2>&1
    local status=$?
    if { [[ $wanted == pass && $status -eq 0 ]] || [[ $wanted == fail && $status -ne 0 ]]; } \
        && grep -q -- "$pattern" "$work/$name.out"; then
        echo "ok $name: $wanted ($(tail -1 "$work/$name.out"))"
        passed=$((passed + 1))
    else
        cat "$work/$name.out"
        echo "not ok $name: wanted $wanted with '$pattern', exit $status"
        failed=$((failed + 1))
    fi
}

# live rows only
{
    echo "name,figure,value"
    echo "trammel_srch,power_mw,12.5575"
    echo "trammel_srch_revb,power_mw,12.5558"
} > "$work/live.csv"
expect live pass "PASS (2 configurations" --check --csv "$work/live.csv"

# a configuration that never existed
cp "$work/live.csv" "$work/unknown.csv"
echo "trammel_srch_gone,power_mw,1.0" >> "$work/unknown.csv"
expect unknown fail "without a file at HEAD: trammel_srch_gone" --check --csv "$work/unknown.csv"

# release 1.3's change configuration, removed in release 1.4
cp "$work/live.csv" "$work/removed.csv"
echo "trammel_srch_finger_limit,power_mw,18.8644" >> "$work/removed.csv"
expect removed fail "without a file at HEAD: trammel_srch_finger_limit" --check --csv "$work/removed.csv"

expect missing_table fail "cannot read" --check --csv "$work/none.csv"

tail -n +2 "$work/live.csv" > "$work/headless.csv"
expect headless fail "header" --check --csv "$work/headless.csv"

# the move keeps the live rows and gives the retired ones their last commit
cp "$work/removed.csv" "$work/moved.csv"
expect retire pass "moved the rows of trammel_srch_finger_limit" --retire --csv "$work/moved.csv" --retired "$work/moved_retired.csv"
expect after_retire pass "PASS (2 configurations" --check --csv "$work/moved.csv"
if [[ $(head -1 "$work/moved_retired.csv") == "name,figure,value,last_present" ]] \
    && grep -q "^trammel_srch_finger_limit,power_mw,18.8644,[0-9a-f]\{7,\}$" "$work/moved_retired.csv"; then
    echo "ok retired_table: $(tail -1 "$work/moved_retired.csv")"
    passed=$((passed + 1))
else
    cat "$work/moved_retired.csv"
    echo "not ok retired_table"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
