#!/bin/bash
# usage: tests/scan/bad_input.sh [NETLIST]
# Each copy of the stitched netlist breaks the scan chains in one way, and the
# scan check must reject it with the expected message.
set -uo pipefail

cd "$(dirname "$0")/../.."
good=$(realpath "${1:-build/scan_stitch/trammel_srch.v}")
check="${PYTHON:-python3} scripts/scan_shift_check.py"
work=${SCAN_BAD_INPUT_DIR:-$PWD/build/scan/bad_input}
mkdir -p "$work"
passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2 netlist=$3
    shift 3
    $check "$netlist" --work "$work/$name" "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && grep -Eq -- "$pattern" "$work/$name.log"; then
        echo "ok $name: $(grep -m 1 -E -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "not ok $name (exit $status)"
        tail -20 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

if $check "$good" --trace-only > "$work/good.log" 2>&1; then
    echo "ok good netlist traced"
    passed=$((passed + 1))
else
    echo "not ok good netlist"
    tail -20 "$work/good.log"
    failed=$((failed + 1))
fi

# the 4000th scan input cut from its chain
awk '/\.SCD\(/ && ++count == 4000 {sub(/\.SCD\([^)]*\)/, ".SCD(scan_cut)")} {print}' "$good" > "$work/broken.v"
expect_failure broken "chain [0-7] breaks after [0-9]+ flops" "$work/broken.v" --trace-only

# the 2000th and 6000th scan flops exchange their scan inputs
export FIRST=$(grep -m 2000 -o '\.SCD([^)]*)' "$good" | tail -1)
export SECOND=$(grep -m 6000 -o '\.SCD([^)]*)' "$good" | tail -1)
awk '
    function replace(line, value,   start, rest) {
        start = index(line, ".SCD(")
        rest = substr(line, start)
        return substr(line, 1, start - 1) value substr(rest, index(rest, ")") + 1)
    }
    index($0, ENVIRON["FIRST"]) && !first {print replace($0, ENVIRON["SECOND"]); first = 1; next}
    index($0, ENVIRON["SECOND"]) && !second {$0 = replace($0, ENVIRON["FIRST"]); second = 1}
    {print}' "$good" > "$work/swapped.v"
expect_failure swapped "ends on scan_out|in no chain|loops back" "$work/swapped.v" --trace-only

# the first synchronizer stage moved to the end of its chain, the rest cut off
line=$(grep -m 1 'sync_2ff first stage' "$work/good.log")
flop=$(sed -E 's/.*first stage ([^ ]+)\$[^:]*:.*/\1/' <<< "$line")
chain=$(sed -E 's/.* chain ([0-9]+),.*/\1/' <<< "$line")
export NET="\\$flop " CHAIN=$chain
awk '
    index($0, ".SCD(" ENVIRON["NET"] ")") {sub(/\.SCD\([^)]*\)/, ".SCD(scan_cut)")}
    $0 ~ "^ *assign scan_out\\[" ENVIRON["CHAIN"] "\\] = " {$0 = " assign scan_out[" ENVIRON["CHAIN"] "] = " ENVIRON["NET"] ";"}
    {print}' "$good" > "$work/synchronizer_last.v"
expect_failure synchronizer_last "chain [0-7] ends on .*the first stage of a sync_2ff" "$work/synchronizer_last.v" --trace-only

# the clock of the 3000th scan flop held low, which only the simulation sees
awk '/ sg13g2_sdfrbpq?_[0-9] / {count++} count == 3000 && /\.CLK\(/ && !done {sub(/\.CLK\([^)]*\)/, ".CLK(1'"'"'b0)"); done = 1} {print}' \
    "$good" > "$work/stopped_clock.v"
expect_failure stopped_clock "scan shift: FAIL, [0-9]+ mismatches" "$work/stopped_clock.v"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
