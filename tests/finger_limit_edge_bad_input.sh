#!/bin/bash
# usage: tests/finger_limit_edge_bad_input.sh [--unit-only]
# Both edge tests must pass on rtl/ and fail on copies in which a search's
# copy of FINGER_LIMIT or THRESHOLD takes the value written on its start edge.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
top_level=1
[[ ${1:-} == --unit-only ]] && top_level=0
work=${FINGER_LIMIT_EDGE_DIR:-$root/build/tests/finger_limit_edge}/bad_input
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work" || { echo "FAIL work folder: cannot make $work"; echo "finger_limit_edge_bad_input: 0 passed, 1 failed"; exit 1; }

run_test() {  # kind, rtl folder, work folder, log
    if [[ $1 == unit ]]; then
        FINGER_LIMIT_EDGE_DIR=$3 tools/finger_limit_edge.sh "$2" > "$4" 2>&1
    else
        FINGER_LIMIT_EDGE_TOP_DIR=$3 tools/finger_limit_edge_top.sh "$2" > "$4" 2>&1
    fi
}

kinds=(unit)
[[ $top_level -eq 1 ]] && kinds+=(top)

# the current RTL passes
for kind in "${kinds[@]}"; do
    log=$work/good_$kind.log
    run_test "$kind" rtl "$work/good_$kind" "$log"
    status=$?
    if [[ $status -eq 0 ]]; then
        echo "PASS rtl, $kind: $(tail -n 1 "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL rtl, $kind: the test fails on rtl/ (exit $status, log $log)"
        grep -E "^FAIL " "$log" | head -5
        failed=$((failed + 1))
    fi
done

# name | text in rtl/dsp_link.sv | replacement | register
mutants=(
    "finger_limit_next|        search_finger_limit <= finger_limit;|        search_finger_limit <= (reg_write && reg_addr == 8'h06) ? in_data[1:0] : finger_limit;|FINGER_LIMIT"
    "threshold_next|        search_threshold <= threshold;|        search_threshold <= (reg_write && reg_addr == 8'h01) ? in_data[15:0] : threshold;|THRESHOLD"
)

for mutant in "${mutants[@]}"; do
    IFS='|' read -r name text replacement register <<< "$mutant"
    copy=$work/$name/rtl
    mkdir -p "$copy"
    cp rtl/*.sv "$copy/"
    count=$(grep -cF -- "$text" "$copy/dsp_link.sv")
    if [[ $count -ne 1 ]]; then
        echo "FAIL $name: the line '$text' is in rtl/dsp_link.sv $count times, not once"
        failed=$((failed + 1))
        continue
    fi
    content=$(< "$copy/dsp_link.sv")
    printf '%s\n' "${content/"$text"/"$replacement"}" > "$copy/dsp_link.sv"
    if cmp -s rtl/dsp_link.sv "$copy/dsp_link.sv"; then
        echo "FAIL $name: the copy was not changed"
        failed=$((failed + 1))
        continue
    fi
    for kind in "${kinds[@]}"; do
        log=$work/${name}_$kind.log
        run_test "$kind" "$copy" "$work/$name/$kind" "$log"
        status=$?
        if [[ $kind == unit ]]; then
            expected="FAIL $register: the copy keeps the value from before the write on the start edge"
            broken="^FAIL (build|final line|simulator|sources|work folder)"
        else
            expected="FAIL $register: write on the start edge: bench"
            broken="^FAIL ([A-Z_]+: (calibration|calibrated|the write was meant)|simulator|sources|work folder)"
        fi
        if [[ $status -ne 0 ]] && grep -qF "$expected" "$log" \
           && grep -qE "^finger_limit_edge(_top)?: [0-9]+ passed, [1-9][0-9]* failed$" "$log" \
           && ! grep -qE "$broken" "$log"; then
            echo "PASS $name, $kind: caught, $(tail -n 1 "$log"); $(grep -F "$expected" "$log" | head -n 1)"
            passed=$((passed + 1))
        else
            echo "FAIL $name, $kind: not caught as expected (exit $status, log $log)"
            tail -n 5 "$log"
            failed=$((failed + 1))
        fi
    done
done

echo "finger_limit_edge_bad_input: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
