#!/bin/bash
# usage: equivalence_paired.sh WORK_DIR GOLDEN_NETLIST CANDIDATE_NETLIST THREADS
# Proves a netlist equal to another register by register (mode strict, the
# registers paired by name, the control rule on). The routed netlists are
# proved so against the stitched netlist, which equivalence.sh proves against
# the RTL.
set -euo pipefail

work=$1
golden=$2
candidate=$3
threads=$4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for file in "$golden" "$candidate"; do
    [[ -f $file ]] || { echo "equivalence: no netlist $file"; exit 1; }
done

# the checker refuses links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

libraries=(--lib "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in 256x32 512x64 512x32 64x64; do
    libraries+=(--lib "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

cd "$work"
status=0
eqcheck in/golden.v in/candidate.v --top trammel_srch "${libraries[@]}" --paired --clock clk \
    --threads "$threads" --wall 1800 --report out/report.json --log out/eqcheck.log > out/run.log 2>&1 || status=$?
cat out/run.log
# exit 1 is a difference, any other failure no answer
if [[ $status -eq 0 ]]; then
    echo "equivalence: proved register by register"
else
    echo "equivalence: not proved (exit $status)"
fi
exit $status
