#!/usr/bin/env bash
# usage: scripts/table_ports.sh [RTL_FOLDER]
# Elaborates the RTL with Yosys, flattened and with the kit's cells and SRAMs
# as black boxes, and checks that every input of the offset list and the
# PN-state table comes from registers that rst_n cannot move inside a cycle.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$root/rtl}
work=${TABLE_PORTS_DIR:-$root/build/table_ports}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "table ports: FAIL: $*"
    exit 1
}

for command in yosys python3; do
    command -v "$command" > /dev/null || fail "missing command $command"
done
[[ -d $design ]] || fail "no RTL folder $design"
sources=$(ls "$(realpath "$design")"/*.sv 2> /dev/null) || fail "no RTL in $design"
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in 64x64 512x32 512x64 256x32; do
    libraries+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib")
done
for file in "${libraries[@]}"; do
    [[ -f $file ]] || fail "missing $file"
done

mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/netlist.json"
{
    for file in "${libraries[@]}"; do
        echo "read_liberty -lib $file"
    done
    echo "read_slang $(echo $sources) --top trammel_srch"
    echo "hierarchy -top trammel_srch"
    printf 'proc\nmemory\nmemory_map\nflatten\nopt_clean\n'
    echo "write_json $work/netlist.json"
} > "$work/elaborate.ys"
yosys -q -l "$work/yosys.log" "$work/elaborate.ys" > /dev/null 2>&1 || fail "Yosys did not elaborate the RTL (log $work/yosys.log)"
[[ -s $work/netlist.json ]] || fail "Yosys wrote no netlist"

python3 "$root/scripts/table_ports.py" "$work/netlist.json" --top trammel_srch \
    --instance u_offsets.g_macro.u_mem --instance u_pnstate.g_macro.u_mem --static-port scan_en
