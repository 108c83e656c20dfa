#!/bin/bash
# scripts/strict_antenna_deck.py must refuse a deck whose anchors moved, a
# missing GDS, a missing PDK_ROOT and a wrong top cell, flag a gate whose long
# Metal1 antenna has no diode or one that only Metal2 joins, list a ratio
# within 110% of the limit, and pass the same gate with a diode on Metal1.
set -uo pipefail

cd "$(dirname "$0")/.."
work=${STRICT_ANTENNA_BAD_DIR:-$PWD/build/tests/strict_antenna}
rm -rf "$work"
mkdir -p "$work"
kit_deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
passed=0
failed=0

report() {   # report NAME ok|not-ok DETAIL
    if [[ $2 == ok ]]; then
        echo "ok $1: $3"
        passed=$((passed + 1))
    else
        echo "not ok $1: $3"
        failed=$((failed + 1))
    fi
}

expect() {   # expect NAME pass|fail PATTERN ARGUMENTS...
    local name=$1 wanted=$2 pattern=$3
    shift 3
    python3 scripts/strict_antenna_deck.py "$@" > "$work/$name.out" 2>&1
    local status=$?
    if { [[ $wanted == pass && $status -eq 0 ]] || [[ $wanted == fail && $status -ne 0 ]]; } \
        && grep -q -- "$pattern" "$work/$name.out"; then
        report "$name" ok "$wanted ($(grep -m 1 -- "$pattern" "$work/$name.out" | sed 's/^ *//'))"
    else
        cat "$work/$name.out"
        report "$name" not-ok "wanted $wanted with '$pattern', exit $status"
    fi
}

# One NMOS gate of 0.5 um2 whose poly joins a Metal1 line of 0.5 um width, so
# the Metal1 ratio is the line's length in um. A diode is a free active area
# of 1 um2 with a contact, joined on Metal1 or through Via1 and Metal2.
cat > "$work/gate.py" <<'EOF'
import sys
import klayout.db as db

path, length, diode = sys.argv[1], float(sys.argv[2]), sys.argv[3]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trammel_srch")


def box(layer, datatype, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


activ, gatpoly, cont, metal1, via1, metal2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
box(*activ, 0, 0, 2, 1)
box(*gatpoly, 0.75, -0.5, 1.25, 2.0)
box(*cont, 0.92, 1.5, 1.08, 1.66)
box(*metal1, 0.8, 1.4, 0.8 + length, 1.9)

if diode == "metal1":
    box(*activ, 10, 3, 11, 4)
    box(*cont, 10.42, 3.42, 10.58, 3.58)
    box(*metal1, 10.2, 1.6, 10.8, 3.8)
elif diode == "metal2":
    box(*activ, 10, 5, 11, 6)
    box(*cont, 10.42, 5.42, 10.58, 5.58)
    box(*metal1, 10.2, 5.2, 10.8, 5.8)
    box(*via1, 10.4, 5.4, 10.6, 5.6)
    box(*via1, 10.4, 1.55, 10.6, 1.75)
    box(*metal2, 10.2, 1.4, 10.8, 5.8)

layout.write(path)
EOF
for case in "no_diode 400 none" "diode 400 metal1" "diode_metal2 400 metal2" "near_limit 210 none"; do
    set -- $case
    if ! ${PYTHON_EXE:-python3} "$work/gate.py" "$work/$1.gds" "$2" "$3" > "$work/$1.gds.out" 2>&1; then
        cat "$work/$1.gds.out"
        report "gds_$1" not-ok "cannot build the GDS with klayout's Python (PYTHON_EXE)"
    fi
done

# decks whose text moved
sed "s/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/" "$kit_deck" > "$work/diode_moved.drc"
sed "s/value('has_diode') == 0 \&\& value('#{ratio}') >= #{ant_b_ratio}/value('#{ratio}') > #{ant_b_ratio}/" "$kit_deck" > "$work/selection_moved.drc"
for deck in diode_moved selection_moved; do
    if cmp -s "$kit_deck" "$work/$deck.drc"; then
        report "$deck" not-ok "the edit of the kit's deck did not apply"
        continue
    fi
    expect "$deck" fail "does not hold the expected text" "$work/no_diode.gds" "$work/$deck" --deck "$work/$deck.drc"
    if [[ -e $work/$deck/antenna_strict.drc ]]; then
        report "${deck}_copy" not-ok "a strict copy was written from a deck with a moved anchor"
    fi
done

expect missing_gds fail "no GDS at" "$work/none.gds" "$work/missing_gds"
PDK_ROOT= expect no_pdk_root fail "PDK_ROOT is not set" "$work/no_diode.gds" "$work/no_pdk_root"
expect wrong_topcell fail "klayout exited" "$work/no_diode.gds" "$work/wrong_topcell" --topcell trammel_other

expect no_diode fail "Ant.b_Metal1 .* 400.0" "$work/no_diode.gds" "$work/no_diode"
expect diode pass "PASS (0 markers" "$work/diode.gds" "$work/diode"
expect diode_metal2 fail "Ant.b_Metal1 .* 400.0" "$work/diode_metal2.gds" "$work/diode_metal2"
expect near_limit pass "Ant.b_Metal1 *210.0 *trammel_srch" "$work/near_limit.gds" "$work/near_limit"

# the kit's own deck passes the gate whose diode only Metal2 joins
mkdir -p "$work/kit_metal2"
klayout -b -r "$kit_deck" -rd input="$work/diode_metal2.gds" -rd topcell=trammel_srch \
    -rd report="$work/kit_metal2/antenna.lyrdb" -rd threads=1 > "$work/kit_metal2/klayout.out" 2>&1
status=$?
markers=$(grep -c "<item>" "$work/kit_metal2/antenna.lyrdb" 2>/dev/null)
if [[ $status -eq 0 && $markers == 0 ]]; then
    report kit_metal2 ok "the kit's deck gives 0 markers where the strict copy flags Metal1"
else
    report kit_metal2 not-ok "the kit's deck exited $status with '${markers:-no}' markers"
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
