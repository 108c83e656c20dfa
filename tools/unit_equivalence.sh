#!/bin/bash
# usage: tools/unit_equivalence.sh [RTL_FOLDER] [UNIT ...]
# Proves the changed units of RTL_FOLDER (rtl by default) against those of
# an earlier release: release 1.0 for the units of release 1.1, release 1.3
# for the register-enable gates of release 1.4. A unit passes only on exit 0
# of the checker.
set -uo pipefail

cd "$(dirname "$0")/.."
root=$PWD
design=${1:-rtl}
shift
if [[ ! -d $design ]]; then
    echo "unit equivalence: no RTL folder $design"
    exit 1
fi
design=$(realpath "$design")
units=${*:-peak_track corr_lane pn_gen search_ctrl dsp_link snap_capture}
threads=${THREADS:-8}
work=${UNIT_EQUIVALENCE_DIR:-$root/build/equivalence_units}
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
period=$(grep -o 'set clock_period [0-9.]*' constraints/func.sdc | head -n 1 | cut -d ' ' -f 3)
if [[ -z $period ]]; then
    echo "unit equivalence: no clock period in constraints/func.sdc"
    exit 1
fi

# the checker refuses links, so it runs in the resolved folder
mkdir -p "$work"
work=$(realpath "$work")

# synthesis settings of tools/synth.tcl, with one period for the unit
cat > "$work/synth_unit.tcl" <<'TCL'
lassign $argv top out_dir period threads
set sources [lrange $argv 4 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_sighold sg13g2_dlygate*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

file mkdir $out_dir/stages
synthesize -period $period -stages $out_dir/stages
report_results > $out_dir/results.rpt
write_netlist $out_dir/netlist.v
TCL

failed=0

verdict() {
    local unit=$1 status=$2 seconds=$3 reason
    case $status in
        0) reason="proved" ;;
        1) reason="not equivalent" ;;
        2) reason="no answer" ;;
        3) reason="netlist refused" ;;
        4) reason="job, library or reference refused" ;;
        *) reason="checker did not run" ;;
    esac
    if [[ $status -eq 0 ]]; then
        printf '%-11s %s (exit 0, %s s)\n' "$unit" "$reason" "$seconds"
    else
        printf '%-11s %s (exit %s, %s s), see %s\n' "$unit" "$reason" "$status" "$seconds" "$work/$unit/out/eqcheck.log"
        failed=$((failed + 1))
    fi
}

# usage: prove UNIT CANDIDATE_TOP CONSTANTS SOURCE ...
prove() {
    local unit=$1 top=$2 constants=$3
    shift 3
    local folder=$work/$unit
    local start=$SECONDS status

    rm -rf "$folder"
    mkdir -p "$folder/in" "$folder/out" "$folder/release"

    if ! git archive "$release" rtl ${release_patch:+eco} | tar -x -C "$folder/release" ||
       { [[ -n $release_patch ]] && ! patch --quiet -d "$folder/release" -p1 < "$folder/release/$release_patch"; } ||
       { [[ -n $mend_patch ]] && ! patch --quiet -d "$folder/release" -p1 < "$root/$mend_patch"; } ||
       ! cp "$folder/release/rtl/$unit.sv" "$folder/release/$unit.sv"; then
        printf '%-11s %s\n' "$unit" "no source in release $release"
        failed=$((failed + 1))
        return
    fi
    if ! gatesyn ref --top "$unit" --lib "$library" --findings "$folder/in/reference.found" \
            -o "$folder/in/reference.v" "$folder/release/$unit.sv" > "$folder/reference.log" 2>&1; then
        printf '%-11s %s\n' "$unit" "reference failed, see $folder/reference.log"
        failed=$((failed + 1))
        return
    fi
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$folder/in/reference.found" > "$folder/findings.txt"

    if ! gatesyn "$work/synth_unit.tcl" "$top" "$folder/in" "$period" "$threads" "$@" \
            > "$folder/synth.log" 2>&1; then
        printf '%-11s %s\n' "$unit" "synthesis failed, see $folder/synth.log"
        failed=$((failed + 1))
        return
    fi

    cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $unit
verilog_design2_top: $top
liberty_files: ['$library']
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
constants: {$constants}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: out/report.json
log_file: out/eqcheck.log
YAML

    (cd "$folder" && eqcheck --config job.yaml > eqcheck.out 2>&1)
    status=$?
    verdict "$unit" "$status" $((SECONDS - start))
}

for unit in $units; do
    # release 1.0 for release 1.1's units; release 1.3 with its metal-only
    # change for the gates of release 1.4, and with the later mend of the DSP
    # link's timeout, report order and table writes across a reset, which
    # changed the function of dsp_link and search_ctrl
    release=27cf88a
    release_patch=eco/finger_limit/rtl.patch
    mend_patch=tests/equivalence/release13_mend.patch
    case $unit in
        peak_track|corr_lane)
            release=ed4d445
            release_patch=
            mend_patch= ;;
    esac
    case $unit in
        # The wrapper reads only the first of the two candidates, and the
        # second is held invalid so that its other bits stay free.
        peak_track)
            prove peak_track peak_track_pair "'cand_valid[1]': 0" \
                "$root/tests/equivalence/peak_track_pair.sv" "$design/peak_track.sv" ;;
        corr_lane)
            prove corr_lane corr_lane_gated "" \
                "$root/tests/equivalence/corr_lane_gated.sv" "$design/corr_lane.sv" "$design/clock_gate.sv" ;;
        # scan off; the capture unit's gates take its clock with the unit open
        pn_gen|search_ctrl|dsp_link)
            prove $unit ${unit}_scan_off "" \
                "$root/tests/equivalence/${unit}_scan_off.sv" "$design/$unit.sv" "$design/clock_gate.sv" ;;
        snap_capture)
            prove snap_capture snap_capture_open "" \
                "$root/tests/equivalence/snap_capture_open.sv" "$design/snap_capture.sv" "$design/clock_gate.sv" ;;
        *)
            printf '%-11s %s\n' "$unit" "no such unit"
            failed=$((failed + 1)) ;;
    esac
done

[[ $failed -eq 0 ]]
