#!/bin/bash
# usage: tools/dsp_link_faults.sh [RTL_FOLDER]
# Port-level regression tests of four faults of the DSP link: a register
# packet that pauses during a search (trunc_*), a waiting report queued before
# the packet ahead of it has left (replace_*, keep_*), a complete table entry
# taken at capture end and lost by a reset (held_*), and a table entry whose
# last word is taken on the edge before rst_n falls (cut_*). report_wait_* measure
# the longest wait between two words of a report. The locked testbench runs case
# files that tests/dsp_link_faults/gen_faults.py writes from the reference
# model, with tests/dsp_link_faults/link_probe.sv as a second top. A case whose
# event must fall on a given edge is run, measured and run again with its knob
# cycles moved until it does (at most five runs); the last run is the one
# checked, by tests/dsp_link_faults/check_faults.py.
# DSP_LINK_FAULTS_DIR names the work folder, DSP_LINK_FAULTS_JOBS the runs at
# once (at most 4), DSP_LINK_FAULTS_TIMEOUT the seconds a run may take.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
design=${1:-rtl}
work=${DSP_LINK_FAULTS_DIR:-$root/build/tests/dsp_link_faults}
sim=${DSP_LINK_FAULTS_SIM:-poppy}
limit=${DSP_LINK_FAULTS_TIMEOUT:-300}
jobs=${DSP_LINK_FAULTS_JOBS:-4}
python=${PYTHON:-python3}
export PYTHONDONTWRITEBYTECODE=1
tests=$root/tests/dsp_link_faults
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
tries=5

passed=0
failed=0
pass() { echo "PASS $*"; passed=$((passed + 1)); }
fail() { echo "FAIL $*"; failed=$((failed + 1)); }
finish() {
    echo "dsp_link_faults: $passed passed, $failed failed"
    [[ $failed -eq 0 && $passed -gt 0 ]] && exit 0
    exit 1
}

[[ $jobs =~ ^[1-4]$ ]] || { fail "jobs: DSP_LINK_FAULTS_JOBS=$jobs, not 1 to 4"; finish; }
[[ $(basename "$sim") == poppy* ]] || { fail "simulator: $sim; the runs need poppy"; finish; }
command -v "$sim" > /dev/null || { fail "simulator: $sim is not on PATH"; finish; }
command -v "$python" > /dev/null || { fail "python: $python is not on PATH"; finish; }
[[ -d $design ]] || { fail "sources: no RTL folder $design"; finish; }
for file in gen_faults.py check_faults.py link_probe.sv; do
    [[ -f $tests/$file ]] || { fail "sources: missing $tests/$file"; finish; }
done

mkdir -p "$work" || { fail "work folder: cannot make $work"; finish; }
work=$(realpath "$work")
rm -rf "$work/gen" "$work/cases" "$work/logs" "$work/out"
mkdir -p "$work/gen" "$work/cases" "$work/logs" "$work/out" || { fail "work folder: cannot fill $work"; finish; }

list=$work/files.f
ls "$(realpath "$design")"/*.sv > "$list" 2> /dev/null || { fail "sources: no RTL in $design"; finish; }
for file in tb/trammel_srch_bench.sv tb/trammel_srch_tb.sv "$tests/link_probe.sv" \
            "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
            "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v; do
    [[ -f $file ]] || { fail "sources: missing $file"; finish; }
    realpath "$file" >> "$list"
done

if ! "$python" "$tests/gen_faults.py" "$work/gen" > "$work/gen.log" 2>&1; then
    fail "cases: the model's case writer failed (log $work/gen.log)"
    tail -n 3 "$work/gen.log"
    finish
fi
for file in "$work"/gen/*.hex; do
    ln -sf "$file" "$work/cases/"
done

# case file of a run: case, run, KNOB=VALUE ...
instantiate() {
    local name=$1 run=$2 text pair
    shift 2
    text=$(< "$work/gen/$name.txt") || return 1
    for pair in "$@"; do
        text=${text//@${pair%%=*}@/${pair#*=}}
    done
    printf '%s\n' "$text" > "$work/cases/$run.txt"
    ! grep -q '@[A-Z_]*@' "$work/cases/$run.txt"
}

simulate() {  # run; leaves the log in logs/RUN.log and returns the exit code
    timeout "$limit" "$sim" sim -f "$list" -DFUNCTIONAL --threads 1 --build-threads 1 \
        --top trammel_srch_tb --top link_probe \
        +test="$1" +cases="$work/cases" +period_ns=8.477 +max_errors=100000 > "$work/logs/$1.log" 2>&1
}

# runs a case until its events fall on their edges, then checks the last run;
# prints PASS and FAIL lines and the knobs as "knobs NAME K=V ..."
settle() {  # case [knob values to start from]
    local name=$1 meta=$work/gen/$1.json run status try deltas line moved knob delta
    local -a pairs=()
    local -A value=()
    shift
    while read -r knob delta; do
        [[ -n $knob ]] && value[$knob]=$delta
    done < <("$python" -c 'import json, sys; [print(k, v) for k, v in json.load(open(sys.argv[1]))["knobs"].items()]' "$meta")
    for line in "$@"; do
        value[${line%%=*}]=${line#*=}
    done
    for ((try = 1; try <= tries; try++)); do
        run=${name}_run$try
        pairs=()
        for knob in "${!value[@]}"; do
            pairs+=("$knob=${value[$knob]}")
        done
        if ! instantiate "$name" "$run" "${pairs[@]}"; then
            echo "FAIL $name: case file not written (knobs ${pairs[*]})"
            return
        fi
        simulate "$run"
        status=$?
        if [[ $status -eq 124 ]]; then
            echo "FAIL $name: run $try stopped after $limit s (log $work/logs/$run.log)"
            return
        fi
        [[ ${#value[@]} -eq 0 ]] && break
        if ! deltas=$("$python" "$tests/check_faults.py" measure "$meta" "$work/logs/$run.log"); then
            echo "FAIL $name: placement run $try: $deltas (log $work/logs/$run.log)"
            return
        fi
        moved=0
        while read -r knob delta; do
            [[ -z $knob ]] && continue
            if [[ $delta -ne 0 ]]; then
                value[$knob]=$((value[$knob] + delta))
                moved=1
                if (( value[$knob] < 1 )); then
                    echo "FAIL $name: knob $knob would be ${value[$knob]} cycles (log $work/logs/$run.log)"
                    return
                fi
            fi
        done <<< "$deltas"
        [[ $moved -eq 0 ]] && break
    done
    if ((try > tries)); then
        echo "FAIL $name: events still off their edges after $tries runs (log $work/logs/$run.log)"
    fi
    [[ ${#pairs[@]} -gt 0 ]] && echo "knobs $name ${pairs[*]}"
    "$python" "$tests/check_faults.py" check "$meta" "$work/logs/$run.log" "$status" \
        || echo "FAIL $name: the log of run $try could not be read (log $work/logs/$run.log)"
    echo "log $name $work/logs/$run.log"
}

# a held entry offered on capture end + 3: checked against the outcome the run shows
settle_either() {  # case without its outcome
    local base=$1 first knobs log answer
    first=$(settle "${base}_old")
    knobs=$(sed -n "s/^knobs ${base}_old //p" <<< "$first")
    log=$(sed -n "s/^log ${base}_old //p" <<< "$first")
    if [[ -z $log ]]; then
        echo "$first"
        return
    fi
    answer=$("$python" "$tests/check_faults.py" taken "$work/gen/${base}_old.json" "$log" 2>&1 | tail -n 1)
    case $answer in
        no)
            echo "INFO $base: the word offered on capture end + 3 is not taken; checked against the entry kept"
            echo "$first" ;;
        yes)
            echo "INFO $base: the word offered on capture end + 3 is taken; checked against the entry written"
            # shellcheck disable=SC2086
            settle "${base}_new" $knobs ;;
        *)
            echo "$first"
            echo "FAIL $base: cannot tell whether the word was taken: $answer" ;;
    esac
}

# The estimator scans the peak list for 4P cycles and ends some 40 edges
# before slp_corr_req, and the held report drains in about 4P cycles, so
# releases up to 8P + 64 edges ahead leave report words for every part of the scan.
pilots=$("$python" -c 'import json, sys; print(json.load(open(sys.argv[1]))["pilots"])' "$work/gen/report_wait.json")
[[ $pilots =~ ^[0-9]+$ ]] || { fail "report_wait: no pilot count in $work/gen/report_wait.json"; finish; }
offsets=()
points=()
for ((offset = 8; offset <= 8 * pilots + 64; offset += 8)); do
    offsets+=("$offset")
    points+=("report_wait_$offset")
    cp "$work/gen/report_wait.txt" "$work/gen/report_wait_$offset.txt" || { fail "report_wait: cannot copy its case"; finish; }
done
anchor=${offsets[${#offsets[@]} / 2]}
rest=()
for name in "${points[@]}"; do
    [[ $name != "report_wait_$anchor" ]] && rest+=("$name")
done
if ! "$python" -c 'import json, sys
folder = sys.argv[1]
for offset in sys.argv[2:]:
    meta = json.load(open(folder + "/report_wait.json"))
    meta["ready_before_corr"][1] = int(offset)
    json.dump(meta, open("%s/report_wait_%s.json" % (folder, offset), "w"), indent=1)' "$work/gen" "${offsets[@]}"; then
    fail "report_wait: release points not written"
    finish
fi

launch() {  # case [knob values]
    while (( $(jobs -rp | wc -l) >= jobs )); do
        wait -n
    done
    if [[ $1 == held_*_ce3 ]]; then
        settle_either "$1" > "$work/out/$1.txt" 2>&1 &
    else
        settle "$@" > "$work/out/$1.txt" 2>&1 &
    fi
}

# the anchor point goes first, and the other points start from its calibrated knob
cases=(report_wait_$anchor trunc_idle trunc_capture trunc_search trunc_result replace_reply replace_report
       replace_report_on_result keep_report_before_result
       held_pn_ce1_new held_pn_ce2_new held_pn_ce3 held_offset_ce1_new held_offset_ce2_new held_offset_ce3
       held_pn_ce2_cut held_offset_ce2_cut
       cut_pn_e0 cut_pn_e0_low1 cut_pn_e1 cut_offset_e0 cut_offset_e0_low1 cut_offset_e1)
started=$(date +%s)
launch "${cases[0]}"
anchor_job=$!
for name in "${cases[@]:1}"; do
    launch "$name"
done
wait "$anchor_job"

release=$(sed -n "s/^knobs report_wait_$anchor RELEASE=//p" "$work/out/report_wait_$anchor.txt")
if [[ -n $release ]]; then
    for name in "${rest[@]}"; do
        offset=${name#report_wait_}
        launch "$name" "RELEASE=$((release + anchor - offset))"
    done
fi
wait

for name in "${cases[@]}" "${rest[@]}"; do
    if [[ $name == report_wait_* && -z $release && $name != "report_wait_$anchor" ]]; then
        fail "$name: not run, the anchor point report_wait_$anchor was not placed"
        continue
    fi
    out=$work/out/$name.txt
    if [[ ! -s $out ]]; then
        fail "$name: no result"
        continue
    fi
    while IFS= read -r line; do
        case $line in
            "PASS "*) pass "${line#PASS }" ;;
            "FAIL "*) fail "${line#FAIL }" ;;
            "INFO "*|"knobs "*) echo "$line" ;;
        esac
    done < "$out"
    grep -q "^PASS \|^FAIL " "$out" || fail "$name: no check ran (output $out)"
done

logged() {  # case; the log of its checked run
    sed -n "s/^log $1 //p" "$work/out/$1.txt" 2> /dev/null
}

on=$(logged replace_report_on_result)
before=$(logged keep_report_before_result)
if [[ -z $on || -z $before ]]; then
    fail "replace_boundary: a boundary case has no checked run"
else
    line=$("$python" "$tests/check_faults.py" boundary "$work/gen/replace_report_on_result.json" "$on" \
           "$work/gen/keep_report_before_result.json" "$before" 2>&1 | tail -n 1)
    case $line in
        "PASS "*) pass "${line#PASS }" ;;
        "FAIL "*) fail "${line#FAIL }" ;;
        *) fail "replace_boundary: not checked: $line" ;;
    esac
fi

measured=()
for name in "${points[@]}"; do
    log=$(logged "$name")
    [[ -n $log ]] && measured+=("$work/gen/$name.json" "$log")
done
if [[ ${#measured[@]} -ne $((2 * ${#points[@]})) ]]; then
    missing=$(( ${#points[@]} - ${#measured[@]} / 2 ))
    fail "report_wait: measurement not made, $missing of ${#points[@]} release points have no checked run"
else
    found=0
    while IFS= read -r line; do
        case $line in
            "MEASURE "*) echo "$line" ;;
            "PASS "*) pass "${line#PASS }"; found=1 ;;
            "FAIL "*) fail "${line#FAIL }"; found=1 ;;
        esac
    done < <("$python" "$tests/check_faults.py" wait "${measured[@]}" 2>&1)
    [[ $found -eq 1 ]] || fail "report_wait: the measurement printed no verdict"
fi
echo "dsp_link_faults: $design, $(( $(date +%s) - started )) s, logs in $work/logs"
finish
