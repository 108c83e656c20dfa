#!/bin/bash
# usage: tools/finger_limit_edge_top.sh [RTL_FOLDER]
# The same write through the ports: the locked testbench runs case files
# written here, with tests/finger_limit_edge/edge_probe.sv as a second top.
# The interface does not name the edge at which a search starts, so a first
# run measures how far the data word lands from it, and every run is checked
# to put the write on the intended edge. Expected results come from the
# finger_limit case, whose searches run on the same tables and samples.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
design=${1:-rtl}
work=${FINGER_LIMIT_EDGE_TOP_DIR:-$root/build/tests/finger_limit_edge_top}
sim=${FINGER_LIMIT_EDGE_SIM:-poppy}
limit=${FINGER_LIMIT_EDGE_TIMEOUT:-600}
source_case=$root/tests/cases/finger_limit.txt
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
idle=6000      # edges with no DSP word before the wake, so that the header goes at once
first_gap=4000 # the calibration run's gap before the data word

passed=0
failed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
finish() {
    echo "finger_limit_edge_top: $passed passed, $failed failed"
    [[ $failed -eq 0 && $passed -gt 0 ]] && exit 0
    exit 1
}

[[ $(basename "$sim") == poppy* ]] || { fail "simulator: $sim; the top-level runs need poppy"; finish; }
command -v "$sim" > /dev/null || { fail "simulator: $sim is not on PATH"; finish; }
[[ -d $design ]] || { fail "sources: no RTL folder $design"; finish; }
[[ -f $source_case ]] || { fail "sources: missing $source_case"; finish; }

mkdir -p "$work/cases" || { fail "work folder: cannot make $work"; finish; }
work=$(realpath "$work")
rm -f "$work"/*.log "$work"/cases/*.txt
ln -sf "$root/tests/cases/finger_limit.hex" "$work/cases/finger_limit.hex"

list=$work/files.f
ls "$(realpath "$design")"/*.sv > "$list" 2> /dev/null || { fail "sources: no RTL in $design"; finish; }
for file in tb/trammel_srch_bench.sv tb/trammel_srch_tb.sv tests/finger_limit_edge/edge_probe.sv \
            "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
    [[ -f $file ]] || { fail "sources: missing $file"; finish; }
    realpath "$file" >> "$list"
done

# expectations of the model's case: tables, fingers for limits 1, 2 and 0 (four), results, report entries
preamble=$(sed -n '1,/^dsp_wait$/p' "$source_case" | grep -v '^#')
corr_found=$(grep -m 1 "^expect_corr 1 " "$source_case")
corr_none=$(grep -m 1 "^expect_corr 0 " "$source_case")
fa1=$(grep -m 1 "^expect_fa 1 " "$source_case")
fa2=$(grep -m 1 "^expect_fa 2 " "$source_case")
fa4=$(grep -m 1 "^expect_fa 4 " "$source_case")
report=$(grep -m 1 "^expect_report 0 " "$source_case")
header=$(cut -d ' ' -f 3 <<< "$report")
entries=$(cut -d ' ' -f 4- <<< "$report")
for name in preamble corr_found corr_none fa1 fa2 fa4 header entries; do
    [[ -n ${!name} ]] || { fail "sources: no $name in $source_case"; finish; }
done
[[ $header =~ ^a58[0-9a-f]{5}$ ]] || { fail "sources: report header $header"; finish; }

report_line() {  # search number, found
    local value=$(( (0x$header & ~0xff008) | ($1 << 12) | ($2 << 3) ))
    printf 'expect_report 0 %08x %s' "$value" "$entries"
}

# search expectations: register, value (old or new)
expect_search() {
    local register=$1 value=$2 number=$3
    if [[ $register == 06 ]]; then
        case $value in
            00000001) printf '%s\n%s\n' "$corr_found" "$fa1" ;;
            00000002) printf '%s\n%s\n' "$corr_found" "$fa2" ;;
        esac
        report_line "$number" 1
    else
        case $value in
            00000100) printf '%s\n%s\n' "$corr_found" "$fa4"; report_line "$number" 1 ;;
            0000ffff) printf '%s\n' "$corr_none"; report_line "$number" 0 ;;
        esac
    fi
    echo
}

# case: name, register, old value, new value, gap of the data word, value the first search must use
write_case() {
    local name=$1 register=$2 old=$3 new=$4 gap=$5 first=$6
    {
        echo "# written by tools/finger_limit_edge_top.sh from tests/cases/finger_limit.txt"
        echo "$preamble"
        echo "dsp 0 2 a5100004 0000ffff"
        echo "dsp 0 2 a51000$register $old"
        echo "dsp_wait"
        echo "idle $idle"
        echo "wake 19 0 1 0"
        echo "dsp $gap 2 a51000$register $new"
        expect_search "$register" "$first" 1
        printf 'wait_capture\nwait_corr\nwait_idle\n'
        echo "dsp 0 1 a52000$register"
        echo "expect_reply $register $new"
        echo "dsp_wait"
        echo "wake 19 0 1 0"
        expect_search "$register" "$new" 2
        printf 'wait_capture\nwait_corr\nwait_idle\nend\n'
    } > "$work/cases/$name.txt"
}

run_case() {
    timeout "$limit" "$sim" sim -f "$list" -DFUNCTIONAL --top trammel_srch_tb --top edge_probe \
        +test="$1" +cases="$work/cases" +period_ns=8.477 > "$work/$1.log" 2>&1
}

# offset of the write from the first search start: write edge - start edge
offset_of() {  # log, register, data
    local write start
    write=$(grep -m 1 -E "^PROBE write edge [0-9]+ addr $2 data $3$" "$1" | awk '{print $4}')
    start=$(grep -m 1 -E "^PROBE start edge [0-9]+$" "$1" | awk '{print $4}')
    [[ -n $write && -n $start ]] || return 1
    echo $((write - start))
}

for register in 06 01; do
    if [[ $register == 06 ]]; then
        name=FINGER_LIMIT old=00000001 new=00000002
    else
        name=THRESHOLD old=00000100 new=0000ffff
    fi
    write_case "${name}_calibrate" "$register" "$old" "$new" "$first_gap" "$old"
    run_case "${name}_calibrate"
    if ! offset=$(offset_of "$work/${name}_calibrate.log" "$register" "$new"); then
        fail "$name: calibration run shows no write or no search start (log $work/${name}_calibrate.log)"
        continue
    fi
    gap=$((first_gap - offset))
    if (( gap < 1 || gap > idle - 500 )); then
        fail "$name: calibrated gap $gap is out of range (write $offset edges from the start)"
        continue
    fi

    # lead 0: the write on the start edge, not in the copy; lead 1: one edge before, in it
    for lead in 0 1; do
        if [[ $lead -eq 0 ]]; then
            case_name=${name}_on_start first=$old where="on the start edge"
        else
            case_name=${name}_before_start first=$new where="one edge before the start"
        fi
        write_case "$case_name" "$register" "$old" "$new" $((gap - lead)) "$first"
        run_case "$case_name"
        status=$?
        log=$work/$case_name.log
        measured=$(offset_of "$log" "$register" "$new")
        if [[ -n $measured && $measured -eq $((-lead)) ]]; then
            pass "$name: the data word's write through the ports falls $where (gap $((gap - lead)))"
        else
            fail "$name: the write was meant $where but lies ${measured:-?} edges from the start (log $log)"
        fi
        if [[ $status -eq 0 && "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -q "^ERROR" "$log"; then
            pass "$name: write $where: the search uses $first, a read returns $new, the next search uses $new"
        else
            fail "$name: write $where: bench (exit $status, last line '$(tail -n 1 "$log")', log $log)"
            grep -m 3 "^ERROR" "$log"
        fi
    done
done
finish
