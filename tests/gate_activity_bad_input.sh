#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/.."
work=${GATE_ACTIVITY_BAD_DIR:-$PWD/build/tests/gate_activity}
expected=tests/gate_activity/expected.tsv
rm -rf "$work"
mkdir -p "$work" || { echo "gate activity bad input: cannot make $work"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }

mapfile -t gates < <(grep -v '^#' "$expected" | tail -n +2 | cut -f 1)

measure() {  # name, defines...
    local name=$1
    shift
    GATE_ACTIVITY_DIR=$work/$name tools/gate_activity.sh rtl "$@" > "$work/$name.measure.log" 2>&1
}

check() {  # name, counts, expected table
    python3 scripts/gate_activity.py "$2" "$3" > "$work/$1.log" 2>&1
}

flagged() {  # log: gates whose line is not ok
    awk 'NR > 1 && $1 !~ /^gate/ && $NF != "ok" { print $1 }' "$1"
}

# verdict: name, exit status wanted, exit status seen, gates wanted flagged (space separated)
expect() {
    local name=$1 want=$2 status=$3 want_flagged=$4 seen
    seen=$(flagged "$work/$name.log" | sort | tr '\n' ' ' | sed 's/ $//')
    want_flagged=$(tr ' ' '\n' <<< "$want_flagged" | sed '/^$/d' | sort | tr '\n' ' ' | sed 's/ $//')
    if [[ $status -eq $want && $seen == "$want_flagged" ]]; then
        pass "$name (exit $status, $(wc -w <<< "$seen") gates flagged)"
    else
        fail "$name: exit $status (wanted $want), flagged '${seen}' (wanted '${want_flagged}')"
        tail -n 5 "$work/$name.log"
    fi
}

# the workload as it stands
measure good
check good "$work/good/counts.tsv" "$expected"
expect good 0 $? ""
good=$work/good/counts.tsv
[[ -s $good ]] || { fail "good: no counts, the cases below have nothing to break"; echo "$passed passed, $failed failed"; exit 1; }

# every enable held high: registers without an enable of their own then load
# at every edge and the testbench fails too, so the check cannot measure, but
# it must still show every gate off its figure
measure open_all GATE_ACTIVITY_OPEN_ALL
check open_all "$work/open_all/counts.tsv" "$expected"
expect open_all 2 $? "${gates[*]}"

# the lane sums' enable stuck at 1, which changes power alone
measure open_acc GATE_ACTIVITY_OPEN=u_corr_array.u_gate_acc
check open_acc "$work/open_acc/counts.tsv" "$expected"
expect open_acc 1 $? "u_corr_array.u_gate_acc"

check missing_counts "$work/none.tsv" "$expected"
expect missing_counts 2 $? "${gates[*]}"

check missing_table "$good" "$work/none.tsv"
expect missing_table 2 $? ""

: > "$work/empty.tsv"
check empty_counts "$work/empty.tsv" "$expected"
expect empty_counts 2 $? "${gates[*]}"

# cut at half its length, and every gate without its whole line flagged
head -c $(( $(wc -c < "$good") / 2 )) "$good" > "$work/truncated.tsv"
check truncated_counts "$work/truncated.tsv" "$expected"
status=$?
whole=$(head -n "$(wc -l < "$work/truncated.tsv")" "$work/truncated.tsv" | cut -f 1)
lost=$(for gate in "${gates[@]}"; do grep -qxF "trammel_srch_tb.dut.$gate" <<< "$whole" || echo "$gate"; done)
expect truncated_counts 2 $status "$(tr '\n' ' ' <<< "$lost")"

sed 's/^exit\t0$/exit\t139/' "$good" > "$work/crash.tsv"
check crash "$work/crash.tsv" "$expected"
expect crash 2 $? ""

sed 's/^exit\t0$/exit\t124/' "$good" > "$work/timeout.tsv"
check timeout "$work/timeout.tsv" "$expected"
expect timeout 2 $? ""

sed 's/^\(trammel_srch_tb\.dut\.u_pn_gen\.u_gate_seed\t\)32/\1thirty-two/' "$good" > "$work/unparsed.tsv"
check unparsed_line "$work/unparsed.tsv" "$expected"
expect unparsed_line 1 $? "u_pn_gen.u_gate_seed"

grep -v '^trammel_srch_tb\.dut\.u_dsp_link\.g_slot\[2\]\.u_gate_slot\s' "$good" > "$work/no_slot.tsv"
check gate_not_measured "$work/no_slot.tsv" "$expected"
expect gate_not_measured 1 $? "u_dsp_link.g_slot[2].u_gate_slot"

grep -v '^u_freq_comb\.u_gate_part\s' "$expected" > "$work/no_part.tsv"
check gate_not_expected "$good" "$work/no_part.tsv"
expect gate_not_expected 1 $? "u_freq_comb.u_gate_part"

sed 's/^\(u_pnstate\.u_gate_dout\t32\t\)5$/\10/' "$expected" > "$work/unknown.tsv"
check unknown_edges "$good" "$work/unknown.tsv"
expect unknown_edges 1 $? "u_pnstate.u_gate_dout"

# the measurement itself: no RTL, and a simulator stopped by its time limit
GATE_ACTIVITY_DIR=$work/no_rtl tools/gate_activity.sh "$work/no_such_rtl" > "$work/no_rtl.measure.log" 2>&1
check no_rtl "$work/no_rtl/counts.tsv" "$expected"
expect no_rtl 2 $? "${gates[*]}"

GATE_ACTIVITY_DIR=$work/time_limit GATE_ACTIVITY_TIMEOUT=1 tools/gate_activity.sh rtl > "$work/time_limit.measure.log" 2>&1
check time_limit "$work/time_limit/counts.tsv" "$expected"
expect time_limit 2 $? "${gates[*]}"

echo "gate_activity_bad_input: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
