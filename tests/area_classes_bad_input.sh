#!/bin/bash
# usage: area_classes_bad_input.sh NETLIST DEF
# Each broken input must stop scripts/area_classes.py with a non-zero exit
# and a message that names the instance or section at fault.
set -uo pipefail

netlist=$1
layout=$2
python=${PYTHON:-python3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libraries=(--liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
    RM_IHPSG13_1P_64x64_c2_bm_bist; do
    libraries+=(--liberty "$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    $python scripts/area_classes.py "${libraries[@]}" "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "ok $name: $(grep -m 1 -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "not ok $name (exit $status)"
        cat "$work/$name.log"
        failed=$((failed + 1))
    fi
}

if $python scripts/area_classes.py "${libraries[@]}" --csv "$netlist" "$layout" > "$work/good.log" 2>&1 \
    && grep -q '^standard cells,' "$work/good.log"; then
    echo "ok good inputs: $(grep '^standard cells,' "$work/good.log")"
    passed=$((passed + 1))
else
    echo "not ok good inputs"
    cat "$work/good.log"
    failed=$((failed + 1))
fi

# a NAND gate of a master that the kit does not have
cell=$(grep -m 1 -oE '^ *sg13g2_nand2_1 [^ ]+' "$netlist" | awk '{print $2}')
awk -v cell="$cell" '!done && $1 == "sg13g2_nand2_1" && $2 == cell {sub(/sg13g2_nand2_1/, "sg13g2_nand5_1"); done = 1} {print}' \
    "$netlist" > "$work/unknown_master.v"
expect_failure unknown_master "$cell is a sg13g2_nand5_1, which is not in the Liberty files" "$work/unknown_master.v"

# a tri-state buffer, which the kit has but no class takes
awk -v cell="$cell" '!done && $1 == "sg13g2_nand2_1" && $2 == cell {sub(/sg13g2_nand2_1/, "sg13g2_ebufn_2"); done = 1} {print}' \
    "$netlist" > "$work/no_class.v"
expect_failure no_class "$cell (sg13g2_ebufn_2) falls in no cell class" "$work/no_class.v"

# the same unknown master in the hold search
expect_failure unknown_master_holds "$cell is a sg13g2_nand5_1, which is not in the Liberty files" --holds "$work/unknown_master.v"

# an SRAM whose view was not given
awk '!done && $3 ~ /^RM_IHPSG13_1P_64x64/ {sub(/RM_IHPSG13_1P_64x64_c2_bm_bist/, "RM_IHPSG13_1P_1024x64_c2_bm_bist"); done = 1} {print}' \
    "$layout" > "$work/unknown_macro.def"
expect_failure unknown_macro "is a RM_IHPSG13_1P_1024x64_c2_bm_bist, which is not in the Liberty files" "$work/unknown_macro.def"

# a layout that lost one component line
awk '/^COMPONENTS / {components = 1} components && /^ *- .* sg13g2_inv_1 / && !done {done = 1; next} {print}' \
    "$layout" > "$work/short_components.def"
expect_failure short_components "COMPONENTS announces" "$work/short_components.def"

# a layout cut inside its components
awk '/^COMPONENTS / {components = 1} components && ++count > 1000 {exit} {print}' "$layout" > "$work/cut.def"
expect_failure cut_components "has no complete COMPONENTS section" "$work/cut.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
