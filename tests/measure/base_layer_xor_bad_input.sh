#!/bin/bash
# usage: tests/measure/base_layer_xor_bad_input.sh
# A small layout of three placed cells and their wiring is compared with itself,
# with a copy whose wiring changed, and with copies whose front-end layers or
# placements changed or that cannot be read; each must give the expected exit
# status and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
check="$python scripts/base_layer_xor.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/base_layer_xor
mkdir -p "$work"
passed=0
failed=0

expect() {
    local name=$1 status=$2 pattern=$3
    shift 3
    $check "$@" > "$work/$name.log" 2>&1
    local actual=$?
    if [[ $actual -eq $status ]] && grep -Eq -- "$pattern" "$work/$name.log"; then
        echo "ok $name: $(grep -m 1 -E -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "not ok $name (exit $actual, expected $status)"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# an inverter with the front-end layers of the kit, a via cell and top-level wires
cat > "$work/make.py" <<'EOF'
import sys

import klayout.db as db

variant, path = sys.argv[1:]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trammel_srch")
inverter = layout.create_cell("sg13g2_inv_1")
via = layout.create_cell("VIA_Via1_XY")

def box(cell, layer, left, bottom, right, top_edge):
    cell.shapes(layout.layer(layer, 0)).insert(db.Box(left, bottom, right, top_edge))

if variant != "abstract":
    box(inverter, 31, -310, 1890, 1270, 4160)
    box(inverter, 14, -250, 2050, 1210, 4000)
    box(inverter, 1, 150, 380, 810, 1250)
    box(inverter, 1, 150, 2250, 810, 3580)
    box(inverter, 5, 410, 180, 550, 3900)
    box(inverter, 6, 230, 620, 390, 780)
    box(inverter, 6, 230, 2600, 390, 2760)
box(inverter, 8, 160, 520, 460, 3500)
box(via, 8, -250, -160, 250, 160)
box(via, 19, -95, -95, 95, 95)
box(via, 10, -160, -250, 160, 250)

placed = [db.Trans(db.Point(0, 0)), db.Trans(db.Point(1440, 0)), db.Trans(db.Trans.M0, db.Point(0, 7560))]
if variant == "moved":
    placed[1] = db.Trans(db.Point(1920, 0))
if variant == "stacked":
    placed.append(placed[2])
for trans in placed:
    top.insert(db.CellInstArray(inverter.cell_index(), trans))
vias = [db.Point(310, 1000), db.Point(1750, 1000)]
if variant == "metal":
    vias.append(db.Point(310, 6500))
for point in vias:
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(point)))
box(top, 10, 150, 840, 1910, 1160)
if variant == "metal":
    box(top, 10, 150, 1160, 470, 6660)
if variant == "activ":
    box(top, 1, 3000, 380, 3660, 1250)
if variant == "cell_activ":
    box(inverter, 1, 960, 380, 1120, 1250)
layout.write(path)
EOF
for variant in good metal activ cell_activ moved stacked abstract; do
    "$python" "$work/make.py" "$variant" "$work/$variant.gds" || { echo "not ok make $variant"; failed=$((failed + 1)); }
done
cp "$work/good.gds" "$work/copy.gds"

# equal front-end layers and placements, with or without a change of the wiring
expect good 0 "^base_layer_xor: PASS 5 front-end layers equal, 23 of the 28 listed drawn in neither file, 3 placements equal" \
    "$work/good.gds" "$work/copy.gds"
expect absent_layer 0 "^ThickGateOx +44 +no shape in either file" "$work/good.gds" "$work/copy.gds"
expect metal_change 0 "^  wiring cells +2 in a, 3 in b, not compared" "$work/good.gds" "$work/metal.gds" \
    --report "$work/metal_change.txt" --threads 1
if cmp -s "$work/metal_change.log" "$work/metal_change.txt"; then
    echo "ok report: $(tail -1 "$work/metal_change.txt")"
    passed=$((passed + 1))
else
    echo "not ok report (differs from the printed lines)"
    failed=$((failed + 1))
fi

# one Activ box more, at the top or in the placed cell, one cell moved, one cell stacked onto another
expect activ_box 1 "^FAIL Activ.drawing 1/0 xor 1$" "$work/good.gds" "$work/activ.gds"
expect activ_in_cell 1 "^FAIL Activ.drawing 1/0 xor 3$" "$work/good.gds" "$work/cell_activ.gds"
expect moved_cell 1 "^  only in a: sg13g2_inv_1 r0 \*1 1.44,0$" "$work/good.gds" "$work/moved.gds"
expect stacked_cell 1 "^FAIL 0 placements only in a, 1 only in b$" "$work/good.gds" "$work/stacked.gds"

# inputs that cannot be compared
expect missing 2 "cannot compare: no GDS at .*/none.gds" "$work/good.gds" "$work/none.gds"
echo "not a layout" > "$work/text.gds"
expect unreadable 2 "cannot compare: .*/text.gds" "$work/text.gds" "$work/good.gds"
expect abstract 2 "cannot compare: no shape on NWell 31, Activ 1, GatPoly 5, pSD 14, Cont 6 in either file" \
    "$work/abstract.gds" "$work/abstract.gds"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
