#!/bin/bash
# usage: tests/dsp_link_faults_bad_input.sh
# tools/dsp_link_faults.sh must fail, with its closing line, on a missing RTL
# folder, on a PATH without the simulator, on RTL that does not build, on the
# RTL before release 1.6's mend (tests/dsp_link_faults/before_mend.patch), on
# the RTL before the mend of an entry cut by rst_n on the edge after its last
# word (tests/dsp_link_faults/before_cut.patch), on RTL whose report reads wait
# for the whole drift estimation and on runs that exceed their time limit. Both
# patches are written by git diff from the mends' commits, as their first lines say.
set -uo pipefail

cd "$(dirname "$0")/.."
unset DSP_LINK_FAULTS_SIM DSP_LINK_FAULTS_TIMEOUT DSP_LINK_FAULTS_JOBS
root=$PWD
work=${DSP_LINK_FAULTS_DIR:-$root/build/tests/dsp_link_faults}/bad_input
passed=0
failed=0

rm -rf "$work"
mkdir -p "$work" || { echo "FAIL work folder: cannot make $work"; echo "dsp_link_faults_bad_input: 0 passed, 1 failed"; exit 1; }

expect_failure() {  # name, expected FAIL line (grep -E), then the command
    local name=$1 expected=$2 log=$work/$1.log status
    shift 2
    "$@" > "$log" 2>&1
    status=$?
    if [[ $status -ne 0 ]] && grep -qE "$expected" "$log" \
       && grep -qE "^dsp_link_faults: [0-9]+ passed, [1-9][0-9]* failed$" "$log"; then
        echo "PASS $name: $(grep -m 1 -E "$expected" "$log"); $(tail -n 1 "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: not failed as expected (exit $status, log $log)"
        tail -n 3 "$log"
        failed=$((failed + 1))
    fi
}

expect_failure missing_rtl "^FAIL sources: no RTL folder " \
    env DSP_LINK_FAULTS_DIR="$work/missing_rtl" tools/dsp_link_faults.sh "$work/no_such_folder"

# a PATH without any folder that holds the simulator that the runner names
sim=$(sed -n 's/^sim=\${DSP_LINK_FAULTS_SIM:-\(.*\)}$/\1/p' tools/dsp_link_faults.sh)
sim_path=
IFS=: read -r -a folders <<< "$PATH"
for folder in "${folders[@]}"; do
    [[ -n $folder && -x $folder/$sim ]] && continue
    sim_path+=${sim_path:+:}$folder
done
if [[ -z $sim ]]; then
    echo "FAIL no_simulator: the runner names no simulator"
    failed=$((failed + 1))
else
    expect_failure no_simulator "^FAIL simulator: $sim is not on PATH" \
        env PATH="$sim_path" DSP_LINK_FAULTS_DIR="$work/no_simulator" tools/dsp_link_faults.sh
fi

# RTL that does not build: every check fails, none is skipped
mkdir -p "$work/broken/rtl"
cp rtl/*.sv "$work/broken/rtl/"
echo "module dsp_link_broken (" >> "$work/broken/rtl/dsp_link.sv"
expect_failure broken_rtl "^FAIL trunc_idle: the bench's expectations from the model all met" \
    env DSP_LINK_FAULTS_DIR="$work/broken" tools/dsp_link_faults.sh "$work/broken/rtl"
if grep -q "^PASS " "$work/broken_rtl.log"; then
    echo "FAIL broken_rtl: a check passed on RTL that does not build (log $work/broken_rtl.log)"
    failed=$((failed + 1))
fi

# the RTL before the mend: each fault's own checks fail, and the side cases pass
mkdir -p "$work/before"
cp -r rtl "$work/before/"
if patch -s -d "$work/before" -p1 < tests/dsp_link_faults/before_mend.patch; then
    expect_failure before_mend "^FAIL trunc_search" \
        env DSP_LINK_FAULTS_DIR="$work/before" tools/dsp_link_faults.sh "$work/before/rtl"
    for name in trunc_search replace_reply replace_report replace_report_on_result replace_boundary \
                held_pn_ce2_new held_offset_ce2_new; do
        if grep -q "^FAIL $name:" "$work/before_mend.log"; then
            echo "PASS before_mend: $name fails"
            passed=$((passed + 1))
        else
            echo "FAIL before_mend: $name does not fail on the RTL before the mend"
            failed=$((failed + 1))
        fi
    done
    for name in trunc_idle trunc_capture trunc_result keep_report_before_result held_pn_ce1_new held_offset_ce1_new \
                report_wait; do
        if grep -q "^FAIL $name:" "$work/before_mend.log"; then
            echo "FAIL before_mend: side case $name fails (log $work/before_mend.log)"
            failed=$((failed + 1))
        else
            echo "PASS before_mend: side case $name passes"
            passed=$((passed + 1))
        fi
    done
else
    echo "FAIL before_mend: tests/dsp_link_faults/before_mend.patch does not apply to rtl/"
    failed=$((failed + 1))
fi

# the RTL before the mend of an entry cut by rst_n: the cases with rst_n
# falling in the cycle after the last word (idle, and on capture end + 2) fail,
# and every other case passes
mkdir -p "$work/before_cut"
cp -r rtl "$work/before_cut/"
if patch -s -d "$work/before_cut" -p1 < tests/dsp_link_faults/before_cut.patch; then
    expect_failure before_cut "^FAIL cut_pn_e0" \
        env DSP_LINK_FAULTS_DIR="$work/before_cut" tools/dsp_link_faults.sh "$work/before_cut/rtl"
    for name in cut_pn_e0 cut_pn_e0_low1 cut_offset_e0 cut_offset_e0_low1 held_pn_ce2_cut held_offset_ce2_cut; do
        if grep -q "^FAIL $name:" "$work/before_cut.log"; then
            echo "PASS before_cut: $name fails"
            passed=$((passed + 1))
        else
            echo "FAIL before_cut: $name does not fail on the RTL before the mend"
            failed=$((failed + 1))
        fi
    done
    for name in cut_pn_e1 cut_offset_e1 trunc_idle trunc_capture trunc_search trunc_result replace_reply \
                replace_report replace_report_on_result keep_report_before_result replace_boundary \
                held_pn_ce1_new held_pn_ce2_new held_pn_ce3 held_offset_ce1_new held_offset_ce2_new \
                held_offset_ce3 report_wait; do
        if grep -q "^FAIL $name[_:]" "$work/before_cut.log"; then
            echo "FAIL before_cut: side case $name fails (log $work/before_cut.log)"
            failed=$((failed + 1))
        elif grep -q "^PASS $name[_:]" "$work/before_cut.log"; then
            echo "PASS before_cut: side case $name passes"
            passed=$((passed + 1))
        else
            echo "FAIL before_cut: side case $name has no result (log $work/before_cut.log)"
            failed=$((failed + 1))
        fi
    done
else
    echo "FAIL before_cut: tests/dsp_link_faults/before_cut.patch does not apply to rtl/"
    failed=$((failed + 1))
fi

# report reads held off from the end of the search to the result: the wait
# between two report words exceeds 4P + 3
mkdir -p "$work/slow_reads"
cp -r rtl "$work/slow_reads/"
sed -i 's/^\(  assign report_rd_gnt = report_rd_req & ~peak_wr_en & ~drift_peak_req\);$/\1 \& ~drift_clock_request;/' \
    "$work/slow_reads/rtl/trammel_srch.sv"
if grep -q "~drift_peak_req & ~drift_clock_request;" "$work/slow_reads/rtl/trammel_srch.sv"; then
    expect_failure slow_reads "^FAIL report_wait: longest wait between two words of a report [0-9]+ cycles, bound 4P \+ 3" \
        env DSP_LINK_FAULTS_DIR="$work/slow_reads" tools/dsp_link_faults.sh "$work/slow_reads/rtl"
    if grep -q "^MEASURE report_wait_max " "$work/slow_reads.log"; then
        echo "PASS slow_reads: $(grep -m 1 "^MEASURE" "$work/slow_reads.log")"
        passed=$((passed + 1))
    else
        echo "FAIL slow_reads: no MEASURE line (log $work/slow_reads.log)"
        failed=$((failed + 1))
    fi
else
    echo "FAIL slow_reads: the report read grant of rtl/trammel_srch.sv was not found"
    failed=$((failed + 1))
fi

expect_failure time_out "^FAIL [a-z_0-9]+: run 1 stopped after 0.1 s" \
    env DSP_LINK_FAULTS_DIR="$work/time_out" DSP_LINK_FAULTS_TIMEOUT=0.1 tools/dsp_link_faults.sh
if grep -q "^FAIL report_wait: measurement not made" "$work/time_out.log"; then
    echo "PASS time_out: $(grep -m 1 "^FAIL report_wait: measurement not made" "$work/time_out.log")"
    passed=$((passed + 1))
else
    echo "FAIL time_out: the wait measurement did not fail when no run finished (log $work/time_out.log)"
    failed=$((failed + 1))
fi

echo "dsp_link_faults_bad_input: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
