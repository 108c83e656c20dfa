#!/bin/bash
# The capture gate proof must fail on a capture unit that changes state on an
# edge that the gate blocks, and must fail when it cannot run.
#   1. the wake-count edge counter counts on every edge (first_pending dropped)
#   2. the sample byte loads on every edge (take_word dropped)
#   3. the solver is missing from PATH
#   4. the capture unit's source is missing
# Passes the base case first: the unchanged unit must prove.
set -uo pipefail

cd "$(dirname "$0")/.."
work=${CAPTURE_PROOF_BAD_DIR:-$PWD/build/tests/capture_gate}
rm -rf "$work"
mkdir -p "$work"
failed=0

expect() {   # expect NAME pass|fail COMMAND...
    local name=$1 want=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if { [[ $want == pass ]] && [[ $status -eq 0 ]]; } || { [[ $want == fail ]] && [[ $status -ne 0 ]]; }; then
        echo "capture gate proof bad input: $name: $want as expected"
    else
        tail -5 "$work/$name.log"
        echo "capture gate proof bad input: $name: FAIL (wanted $want, exit $status)"
        failed=1
    fi
}

mutate() {   # mutate NAME SED-EXPRESSION
    sed -e "$2" rtl/snap_capture.sv > "$work/$1.sv"
    if cmp -s rtl/snap_capture.sv "$work/$1.sv"; then
        echo "capture gate proof bad input: $1: the edit did not apply"
        failed=1
    fi
}

export CAPTURE_PROOF_WORK=$work/run
expect unchanged pass scripts/prove_capture_gate.sh

mutate edge_count 's/if (first_pending \&\& edge_count != 8.d255) begin/if (edge_count != 8'"'"'d255) begin/'
expect edge_count fail scripts/prove_capture_gate.sh "$work/edge_count.sv"
grep -q "Assert failed" "$work/run/sby.log" \
    || { echo "capture gate proof bad input: edge_count: no failed assertion in the log"; failed=1; }

mutate sample_byte 's/^    if (take_word) begin$/    if (1'"'"'b1) begin/'
expect sample_byte fail scripts/prove_capture_gate.sh "$work/sample_byte.sv"
grep -q "Assert failed" "$work/run/sby.log" \
    || { echo "capture gate proof bad input: sample_byte: no failed assertion in the log"; failed=1; }

mkdir -p "$work/bin"
for command in yosys yices-smt2 timeout sed awk grep cat cp rm mkdir dirname; do
    ln -sf "$(command -v $command)" "$work/bin/$command"
done
expect no_solver fail env PATH="$work/bin" /bin/bash scripts/prove_capture_gate.sh

expect no_source fail scripts/prove_capture_gate.sh "$work/missing.sv"

if [[ $failed -ne 0 ]]; then
    echo "capture gate proof bad input: FAIL"
    exit 1
fi
echo "capture gate proof bad input: PASS (5 cases)"
