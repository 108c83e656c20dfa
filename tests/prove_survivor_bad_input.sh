#!/bin/bash
# The survivor proofs must pass on the unchanged units, fail on units changed
# so that their property breaks, and fail when they cannot run:
#   capture_gate_hold on snap_capture with
#     1. the wake-count edge counter counting on every edge (first_pending dropped)
#     2. the sample byte loading on every edge (take_word dropped)
#   peak_rank_hold on peak_track with
#     3. the writes stopping one rank early, leaving the rank at 3
#   dsp_take_hold on dsp_link with
#     4. a table word taken while the link is frozen (frozen_next dropped
#        from dsp_in_ready)
#     5. a word taken on the edge after another (~take dropped from
#        dsp_in_ready)
#   table_write_grant on trammel_srch with
#     6. the DSP link never told of a search start
#     7. the table write grant also yielding to report reads
#   8. the solver missing from PATH
#   9. the unit's source missing
#   10. an unknown proof name
set -uo pipefail

cd "$(dirname "$0")/.."
work=${SURVIVOR_PROOF_BAD_DIR:-$PWD/build/tests/survivor_proofs}
rm -rf "$work"
mkdir -p "$work"
failed=0
cases=0

expect() {   # expect NAME pass|fail COMMAND...
    local name=$1 want=$2
    shift 2
    cases=$((cases + 1))
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if { [[ $want == pass ]] && [[ $status -eq 0 ]]; } || { [[ $want == fail ]] && [[ $status -ne 0 ]]; }; then
        echo "survivor proof bad input: $name: $want as expected"
    else
        tail -5 "$work/$name.log"
        echo "survivor proof bad input: $name: FAIL (wanted $want, exit $status)"
        failed=1
    fi
}

mutate() {   # mutate UNIT NAME SED-EXPRESSION
    sed -e "$3" "rtl/$1.sv" > "$work/$2.sv"
    if cmp -s "rtl/$1.sv" "$work/$2.sv"; then
        echo "survivor proof bad input: $2: the edit did not apply"
        failed=1
    fi
}

assert_failed() {   # the last proof must have stopped on an assertion
    grep -q "Assert failed" "$work/run/sby.log" \
        || { echo "survivor proof bad input: $1: no failed assertion in the log"; failed=1; }
}

export SURVIVOR_PROOF_WORK=$work/run
expect capture_unchanged pass scripts/prove_survivor.sh capture_gate_hold
expect peak_unchanged pass scripts/prove_survivor.sh peak_rank_hold
expect dsp_unchanged pass scripts/prove_survivor.sh dsp_take_hold
expect grant_unchanged pass scripts/prove_survivor.sh table_write_grant

mutate snap_capture edge_count 's/if (first_pending \&\& edge_count != 8.d255) begin/if (edge_count != 8'"'"'d255) begin/'
expect edge_count fail scripts/prove_survivor.sh capture_gate_hold "$work/edge_count.sv"
assert_failed edge_count

mutate snap_capture sample_byte 's/\.enable      (clk_on \& take_word),/.enable      (clk_on),/'
expect sample_byte fail scripts/prove_survivor.sh capture_gate_hold "$work/sample_byte.sv"
assert_failed sample_byte

mutate peak_track early_stop 's/^        if (rank_out == 2.d3) begin$/        if (rank_out == 2'"'"'d2) begin/'
expect early_stop fail scripts/prove_survivor.sh peak_rank_hold "$work/early_stop.sv"
assert_failed early_stop

mutate dsp_link frozen_ready 's/| ((rx_state_next == RX_TABLE) \& ~frozen_next));/| (rx_state_next == RX_TABLE));/'
expect frozen_ready fail scripts/prove_survivor.sh dsp_take_hold "$work/frozen_ready.sv"
assert_failed frozen_ready

mutate dsp_link back_to_back 's/dsp_in_ready <= ~take \& ~(in_valid \& ~consume)/dsp_in_ready <= ~(in_valid \& ~consume)/'
expect back_to_back fail scripts/prove_survivor.sh dsp_take_hold "$work/back_to_back.sv"
assert_failed back_to_back

mutate trammel_srch link_start 's/^    \.search_start     (search_start),$/    .search_start     (1'"'"'b0),/'
expect link_start fail scripts/prove_survivor.sh table_write_grant "$work/link_start.sv"
assert_failed link_start

mutate trammel_srch report_priority 's/~(off_rd_en | drift_off_req));$/~(off_rd_en | drift_off_req | report_rd_req));/'
expect report_priority fail scripts/prove_survivor.sh table_write_grant "$work/report_priority.sv"
assert_failed report_priority

mkdir -p "$work/bin"
for command in yosys yices-smt2 timeout sed awk grep cat cp rm mkdir dirname; do
    ln -sf "$(command -v $command)" "$work/bin/$command"
done
expect no_solver fail env PATH="$work/bin" /bin/bash scripts/prove_survivor.sh capture_gate_hold

expect no_source fail scripts/prove_survivor.sh peak_rank_hold "$work/missing.sv"

expect unknown_proof fail scripts/prove_survivor.sh capture_gate

if [[ $failed -ne 0 ]]; then
    echo "survivor proof bad input: FAIL"
    exit 1
fi
echo "survivor proof bad input: PASS ($cases cases)"
