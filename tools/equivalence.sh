#!/bin/bash
# usage: equivalence.sh WORK_DIR RTL_LIST NETLIST STAGES_DIR THREADS
set -euo pipefail

work=$1
rtl_list=$2
netlist=$3
stages=$4
threads=$5
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
root=$PWD

# the checker refuses links, so it runs in the resolved folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in 256x32 512x64 512x32 64x64; do
    libraries+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done

sources=()
while read -r line; do
    [[ -z $line || $line == \#* ]] && continue
    [[ $line == /* ]] && sources+=("$line") || sources+=("$root/$line")
done < "$rtl_list"

# a speed grade's RTL defines
defines=()
for name in ${RTL_DEFINES:-}; do
    defines+=(-D "$name")
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top trammel_srch $(printf -- '--lib %s ' "${libraries[@]}") "${defines[@]}" \
    --remove-port scan_out --findings "$work/in/reference.found" \
    -o "$work/in/reference.v" "${sources[@]}"

# netlist copy without the scan outputs, from assignments or port buffers
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*scan_out,', '', text)
text = re.sub(r',\s*\n\s*scan_out\)', ')', text)
text = re.sub(r'\n\s*output \[7:0\] scan_out;', '', text)
text = re.sub(r'\n\s*assign scan_out\[\d+\] = [^;]*;', '', text)
text = re.sub(r'\.(\w+)\(scan_out\[\d+\]\)', r'.\1()', text)
if 'scan_out' in text:
    sys.exit('scan_out is still in the netlist copy')
open(sys.argv[2], 'w').write(text)
PYTHON

# golden_x free: the netlist must agree for every value that an x of the
# reference may take, so an x that the RTL lets escape fails the check
golden_x=free
grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/reference.found" || true

cp -r "$stages" "$work/in/stages"
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@GOLDEN_X@|$golden_x|" \
    tools/equivalence.yaml.in > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
grep -h 'Verdict' out/eqcheck.log | tail -1
exit $status
