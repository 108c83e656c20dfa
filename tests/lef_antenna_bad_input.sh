#!/bin/bash
# usage: lef_antenna_bad_input.sh ABSTRACT_LEF FINAL_DEF
# Each broken input must stop scripts/lef_antenna.py with the expected
# message and without an output file.
set -uo pipefail

abstract=$1
layout=$2
python=${PYTHON:-python3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    $python scripts/lef_antenna.py "$@" --output "$work/$name.lef" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -ne 0 ]] && [[ ! -e $work/$name.lef ]] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "ok $name: $(grep -m 1 -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "not ok $name (exit $status)"
        cat "$work/$name.log"
        failed=$((failed + 1))
    fi
}

if $python scripts/lef_antenna.py "$abstract" --def "$layout" --output "$work/good.lef" > "$work/good.log" 2>&1 \
    && [[ $(grep -c ANTENNAGATEAREA "$work/good.lef") -eq 349 ]]; then
    echo "ok good inputs: $(head -1 "$work/good.log")"
    passed=$((passed + 1))
else
    echo "not ok good inputs"
    cat "$work/good.log"
    failed=$((failed + 1))
fi

# a pin of the abstract that the layout does not have
sed 's/^  PIN fa_valid$/  PIN fa_valid_late/; s/^  END fa_valid$/  END fa_valid_late/' "$abstract" > "$work/unknown_pin.abstract"
expect_failure unknown_pin "pin fa_valid_late is not in the DEF's PINS" "$work/unknown_pin.abstract" --def "$layout"

# the input buffers' cell without its gate areas
awk '/^MACRO sg13g2_buf_1$/ {cell = 1} cell && /ANTENNAGATEAREA/ {next} /^END sg13g2_buf_1$/ {cell = 0} {print}' \
    "$kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef" > "$work/cells.lef"
expect_failure cell_without_figures "sg13g2_buf_1/A has neither ANTENNAGATEAREA nor ANTENNADIFFAREA" \
    "$abstract" --def "$layout" --cell-lef "$work/cells.lef"

# a layout cut before its nets
awk '/^NETS / {exit} {print}' "$layout" > "$work/no_nets.def"
expect_failure missing_nets "has no NETS section" "$abstract" --def "$work/no_nets.def"

# a layout cut inside its nets
awk '/^NETS / {nets = 1} nets && ++count > 200000 {exit} {print}' "$layout" > "$work/cut_nets.def"
expect_failure cut_nets "ends inside NETS" "$abstract" --def "$work/cut_nets.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
