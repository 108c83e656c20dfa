#!/bin/bash
# usage: tests/measure/utilization_bad_input.sh [DEF]
# Each copy of the layout is broken in one way, and the utilization check must
# reject it with the expected exit status and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
good=$(realpath "${1:-build/place/trammel_srch.def}")
check="${PYTHON:-python3} scripts/measure/utilization.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/utilization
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

expect good 0 "utilization" "$good"
expect missing 2 "no DEF at" "$work/none.def"

# file ends inside the components
awk '/^COMPONENTS/ {start = NR} start && NR > start + 1000 {exit} {print}' "$good" > "$work/truncated.def"
expect truncated 2 "no complete COMPONENTS section" "$work/truncated.def"

# one cell of a master that no LEF has
sed -E '0,/ sg13g2_inv_1 \+/s// sg13g2_inv_99 +/' "$good" > "$work/unknown.def"
expect unknown_master 2 "sg13g2_inv_99, which no LEF sizes" "$work/unknown.def"

# die stretched to 2700 um
sed -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ ([0-9]+) \)/DIEAREA ( 0 0 ) ( 2700000 \1 )/' "$good" > "$work/stretched.def"
expect stretched 1 "die aspect .* is outside" "$work/stretched.def"

# upper rows removed, so the same cells sit in a smaller core
awk '$1 == "ROW" && $5 > 900000 {next} {print}' "$good" > "$work/crowded.def"
expect crowded 1 "utilization .* is outside 50 to 56" "$work/crowded.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
