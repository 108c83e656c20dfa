#!/bin/bash
# usage: tests/clock_rate_bad_input.sh
# Each broken input must fail the runs of tools/clock_rate.sh named for it,
# while the runs named to pass still pass.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
work=${CLOCK_RATE_DIR:-$root/build/tests/clock_rate}/bad_input
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work" || { echo "FAIL work folder: cannot make $work"; echo "clock_rate_bad_input: 0 passed, 1 failed"; exit 1; }

runs="drift_est_grade drift_est_default dsp_link_grade dsp_link_default top_grade"

# log, runs that must fail, runs that must pass
judge() {
    local log=$1 must_fail=$2 must_pass=$3 run
    grep -qE "^clock_rate: [0-9]+ passed, [0-9]+ failed$" "$log" || { echo "no final line"; return 1; }
    for run in $must_fail; do
        grep -qE "^FAIL $run: " "$log" || { echo "$run did not fail"; return 1; }
        grep -qE "^FAIL $run: (build|missing|no RTL)" "$log" && { echo "$run did not build or run"; return 1; }
    done
    for run in $must_pass; do
        grep -qE "^PASS $run: " "$log" || { echo "$run did not pass"; return 1; }
    done
    return 0
}

replace_once() {  # file, text, replacement
    python3 - "$1" "$2" "$3" << 'EOF'
import sys
path, text, replacement = sys.argv[1:4]
content = open(path).read()
if content.count(text) != 1:
    sys.exit("the text is in %s %d times, not once" % (path, content.count(text)))
open(path, "w").write(content.replace(text, replacement))
EOF
}

# the current RTL passes every run
log=$work/good.log
CLOCK_RATE_DIR=$work/good tools/clock_rate.sh rtl > "$log" 2>&1
status=$?
if [[ $status -eq 0 ]] && judge "$log" "" "$runs" > /dev/null; then
    echo "PASS rtl: $(tail -n 1 "$log")"
    passed=$((passed + 1))
else
    echo "FAIL rtl: the runs fail on rtl/ (exit $status, log $log)"
    grep -E "^FAIL " "$log" | head -5
    failed=$((failed + 1))
fi

# name @ file @ text @ replacement @ runs that must fail @ runs that must pass
grade_units="drift_est_grade dsp_link_grade"
default_units="drift_est_default dsp_link_default"
mutants=(
    "count_step_4@drift_est.sv@+ (clock_rate ? 14'(wake_count) : 14'd0);@+ 14'd0;@drift_est_grade top_grade@$default_units dsp_link_grade"
    "count_step_swapped@drift_est.sv@(clock_rate ? 14'(wake_count) : 14'd0)@(clock_rate ? 14'd0 : 14'(wake_count))@drift_est_grade top_grade@$default_units dsp_link_grade"
    "rounding_grade@drift_est.sv@14'd13224@14'd13236@drift_est_grade@$default_units dsp_link_grade"
    "copy_follows_writes@dsp_link.sv@8'h05: clock_rate <= in_data[0];@8'h05: begin clock_rate <= in_data[0]; search_clock_rate <= in_data[0]; end@dsp_link_grade top_grade@$default_units drift_est_grade"
    "copy_takes_start_edge_write@dsp_link.sv@search_clock_rate <= clock_rate;@search_clock_rate <= (reg_write && reg_addr == 8'h05) ? in_data[0] : clock_rate;@dsp_link_grade@$default_units drift_est_grade top_grade"
    "copy_never_taken@dsp_link.sv@search_clock_rate <= clock_rate;@search_clock_rate <= search_clock_rate;@dsp_link_grade top_grade@$default_units drift_est_grade"
    "write_at_0x07@dsp_link.sv@8'h05: clock_rate <= in_data[0];@8'h07: clock_rate <= in_data[0];@dsp_link_grade top_grade@$default_units drift_est_grade"
    "write_never_taken@dsp_link.sv@8'h05: clock_rate <= in_data[0];@8'h05: ;@dsp_link_grade top_grade@$default_units drift_est_grade"
    "read_at_0x15@dsp_link.sv@8'h05: return {31'd0, clock_rate};@8'h15: return {31'd0, clock_rate};@dsp_link_grade top_grade@$default_units drift_est_grade"
    "write_any_bit@dsp_link.sv@8'h05: clock_rate <= in_data[0];@8'h05: clock_rate <= |in_data;@dsp_link_grade@$default_units drift_est_grade top_grade"
    "read_bit_4@dsp_link.sv@8'h05: return {31'd0, clock_rate};@8'h05: return {27'd0, clock_rate, 4'd0} | {31'd0, clock_rate};@dsp_link_grade top_grade@$default_units drift_est_grade"
    "reset_one@dsp_link.sv@      clock_rate <= 1'b0;@      clock_rate <= 1'b1;@dsp_link_grade top_grade@$default_units drift_est_grade"
    "default_reads_0x05@dsp_link.sv@      8'h05: return {31'd0, clock_rate};
\`endif@      8'h05: return {31'd0, clock_rate};
\`else
      8'h05: return {30'd0, finger_limit};
\`endif@dsp_link_default@$grade_units drift_est_default top_grade"
    "default_rounding@drift_est.sv@remainder <= 26'(t96 + 13'sd1770);@remainder <= 26'(t96 + 13'sd1782);@drift_est_default@$grade_units dsp_link_default top_grade"
    "rate_not_wired@trammel_srch.sv@.clock_rate     (search_clock_rate),@.clock_rate     (1'b0),@top_grade@$grade_units $default_units"
)

for mutant in "${mutants[@]}"; do
    IFS='@' read -r -d '' name file text replacement must_fail must_pass <<< "$mutant"
    must_pass=${must_pass%$'\n'}
    copy=$work/$name/rtl
    mkdir -p "$copy"
    cp rtl/*.sv "$copy/"
    if ! message=$(replace_once "$copy/$file" "$text" "$replacement" 2>&1); then
        echo "FAIL $name: $message"
        failed=$((failed + 1))
        continue
    fi
    log=$work/$name.log
    CLOCK_RATE_DIR=$work/$name/run tools/clock_rate.sh "$copy" > "$log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] && reason=$(judge "$log" "$must_fail" "$must_pass"); then
        echo "PASS $name: caught by $must_fail; $(tail -n 1 "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: not caught as expected (exit $status; ${reason:-every run passed}; log $log)"
        failed=$((failed + 1))
    fi
done

# broken case files for the unit bench, on the current RTL
cases=tests/clock_rate/drift_cases.txt
mkdir -p "$work/cases"
awk '!done && /^case [^ ]+ 1 / { $NF = $NF + 1; done = 1 } { print }' "$cases" > "$work/cases/changed.txt"
awk '!done && /^case [^ ]+ 0 / { NF = NF - 1; done = 1 } { print }' "$cases" > "$work/cases/short_line.txt"
# name | case file | runs that must fail | runs that must pass
case_inputs=(
    "case_timing_changed|$work/cases/changed.txt|drift_est_grade|drift_est_default dsp_link_grade top_grade"
    "case_line_short|$work/cases/short_line.txt|drift_est_grade drift_est_default|dsp_link_grade top_grade"
)
for input in "${case_inputs[@]}"; do
    IFS='|' read -r name file must_fail must_pass <<< "$input"
    if cmp -s "$file" "$cases"; then
        echo "FAIL $name: the case file was not changed"
        failed=$((failed + 1))
        continue
    fi
    log=$work/$name.log
    CLOCK_RATE_DIR=$work/$name/run CLOCK_RATE_CASES=$file tools/clock_rate.sh rtl > "$log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] && reason=$(judge "$log" "$must_fail" "$must_pass"); then
        echo "PASS $name: caught by $must_fail; $(tail -n 1 "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: not caught as expected (exit $status; ${reason:-every run passed}; log $log)"
        failed=$((failed + 1))
    fi
done

# a case file or a simulator that is not there fails the runs
log=$work/case_file_missing.log
CLOCK_RATE_DIR=$work/case_file_missing CLOCK_RATE_CASES=$work/cases/none.txt tools/clock_rate.sh rtl > "$log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "^FAIL sources: missing case file" "$log"; then
    echo "PASS case_file_missing: $(tail -n 1 "$log")"
    passed=$((passed + 1))
else
    echo "FAIL case_file_missing: exit $status without the case file (log $log)"
    failed=$((failed + 1))
fi

log=$work/no_simulator.log
CLOCK_RATE_SIM=$work/no_simulator/none CLOCK_RATE_DIR=$work/no_simulator tools/clock_rate.sh rtl > "$log" 2>&1
status=$?
if [[ $status -ne 0 ]] && grep -q "^FAIL simulator: .* is not on PATH" "$log"; then
    echo "PASS no_simulator: $(tail -n 1 "$log")"
    passed=$((passed + 1))
else
    echo "FAIL no_simulator: exit $status without the simulator (log $log)"
    failed=$((failed + 1))
fi

echo "clock_rate_bad_input: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
