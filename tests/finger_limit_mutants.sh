#!/bin/bash
# usage: tests/finger_limit_mutants.sh [RTL_FOLDER]
# Each mutant of the finger limit's RTL is run in the finger_limit case, which
# must fail on it. The sign-off command draws its mutants from the whole
# design, and in the change's run none fell on these lines.
set -uo pipefail

cd "$(dirname "$0")/.."
source_rtl=${1:-rtl}
work=${FINGER_LIMIT_MUTANTS_DIR:-$PWD/build/tests/finger_limit_mutants}
[[ -d $source_rtl ]] || { echo "finger limit mutants: FAIL: no RTL in $source_rtl"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# file, text, replacement, what it breaks; expected to survive when the last word is 'equivalent'
mutants=(
    "drift_est.sv|fa_left <= fa_count;|fa_left <= entry_count;|the limit is ignored"
    "drift_est.sv|finger_limit != 2'd0 \&\& |1'b1 \&\& |a limit of 0 sends none"
    "drift_est.sv|{1'b0, finger_limit} < entry_count|{1'b0, finger_limit} > entry_count|the cap compares the wrong way"
    "drift_est.sv|{1'b0, finger_limit} < entry_count|{1'b0, finger_limit} <= entry_count|equivalent"
    "dsp_link.sv|        search_finger_limit <= finger_limit;|        search_finger_limit <= search_finger_limit;|the copy is never taken"
    "dsp_link.sv|8'h06: return {30'd0, finger_limit};|8'h06: return {30'd0, search_finger_limit};|a read returns the copy"
    "dsp_link.sv|8'h06: finger_limit <= in_data\[1:0\];|8'h06: finger_limit <= in_data[2:1];|the wrong data bits are written"
    "dsp_link.sv|8'h06: finger_limit <= in_data\[1:0\];|8'h05: finger_limit <= in_data[1:0];|the register sits at the wrong address"
    "dsp_link.sv|      finger_limit <= '0;|      finger_limit <= 2'd1;|the reset value is 1"
)

caught=0
missed=0
number=0
for mutant in "${mutants[@]}"; do
    IFS='|' read -r file text replacement purpose <<< "$mutant"
    number=$((number + 1))
    folder=$work/m$number
    cp -r "$source_rtl" "$folder"
    sed -i "s/$text/$replacement/" "$folder/$file"
    if cmp -s "$source_rtl/$file" "$folder/$file"; then
        echo "finger limit mutants: FAIL: mutant $number ($purpose) did not apply"
        exit 1
    fi
    BENCH_SIM_DIR=$folder/run tools/bench_sim.sh "$folder" finger_limit > "$folder/out.log" 2>&1
    status=$?
    if [[ $purpose == equivalent ]]; then
        if [[ $status -eq 0 ]]; then
            echo "mutant $number survives, as expected: it gives the same count when the limit equals the entries"
        else
            echo "mutant $number, expected to be equivalent, fails the case"
            missed=$((missed + 1))
        fi
    elif [[ $status -ne 0 ]]; then
        echo "mutant $number caught: $purpose"
        caught=$((caught + 1))
    else
        echo "mutant $number survives: $purpose"
        missed=$((missed + 1))
    fi
done
echo "finger limit mutants: $caught caught, $missed missed"
[[ $missed -eq 0 ]]
