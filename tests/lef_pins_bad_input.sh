#!/bin/bash
# usage: lef_pins_bad_input.sh [LEF [TABLE]]
# LEF defaults to $LEF_PINS_LEF and TABLE to a table written from LEF. Every
# broken copy must fail the compare with the expected finding, and LEF itself
# must pass.
set -uo pipefail

lef=${1:-${LEF_PINS_LEF:-}}
table=${2:-}
python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [[ -z $lef || ! -r $lef ]]; then
    echo "not ok no readable LEF '$lef' (first argument or LEF_PINS_LEF)"
    echo "0 passed, 1 failed"
    exit 1
fi

if [[ -z $table ]]; then
    table=$work/reference.pins
    if ! $python scripts/lef_pins.py write "$lef" --output "$table" > "$work/write.log" 2>&1; then
        echo "not ok reference table of $lef"
        cat "$work/write.log"
        echo "0 passed, 1 failed"
        exit 1
    fi
fi

expect_failure() {
    local name=$1 pattern=$2 reference=$3 copy=$4
    $python scripts/lef_pins.py compare "$reference" "$copy" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && tail -1 "$work/$name.log" | grep -q '^lef pins: FAIL (' \
        && grep -q -- "$pattern" "$work/$name.log"; then
        echo "ok $name: $(grep -m 1 -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "not ok $name (exit $status)"
        tail -5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# One track is the cell pitch of the floorplan, 0.48 um in x on the vertical
# layers and 0.42 um in y on the horizontal ones.
pin=clk
awk -v pin=$pin '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "LAYER" { vertical = ($2 !~ /^Metal[135]$/) }
    inside && $1 == "RECT" {
        if (vertical) { $2 += 0.48; $4 += 0.48 } else { $3 += 0.42; $5 += 0.42 }
        printf "        RECT  %.3f %.3f %.3f %.3f ;\n", $2, $3, $4, $5
        next
    }
    $1 == "END" && $2 == pin { inside = 0 }
    { print }' "$lef" > "$work/moved.lef"
expect_failure moved_pin "^$pin: moved, " "$table" "$work/moved.lef"

awk -v pin=$pin '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "LAYER" { sub(/LAYER Metal2 ;/, "LAYER Metal4 ;"); sub(/LAYER Metal3 ;/, "LAYER Metal5 ;") }
    $1 == "END" && $2 == pin { inside = 0 }
    { print }' "$lef" > "$work/layer.lef"
expect_failure other_layer "^$pin: on another layer, " "$table" "$work/layer.lef"

awk '$1 == "PIN" && $2 == "fa_valid" { skip = 1 } !skip { print } $1 == "END" && $2 == "fa_valid" { skip = 0 }' \
    "$lef" > "$work/removed.lef"
expect_failure removed_pin "^fa_valid: missing, " "$table" "$work/removed.lef"

# cut before the obstructions, so that every pin is still whole
awk '$1 == "OBS" { exit } { print }' "$lef" > "$work/cut.lef"
expect_failure cut_macro "ends inside MACRO" "$table" "$work/cut.lef"

# unusable inputs
awk '$1 == "MACRO" { exit } { print }' "$lef" > "$work/no_macro.lef"
expect_failure no_macro "has no MACRO" "$table" "$work/no_macro.lef"

awk '$1 == "PIN" { skip = $2 } skip == "" { print } $1 == "END" && $2 == skip { skip = "" }' "$lef" > "$work/no_pin.lef"
expect_failure no_pin "has no PIN" "$table" "$work/no_pin.lef"

awk -v pin=$pin '
    $1 == "PIN" && $2 == pin { inside = 1 }
    inside && $1 == "RECT" { print "        POLYGON  " $2 " " $3 " " $4 " " $3 " " $4 " " $5 " " $2 " " $5 " ;"; next }
    $1 == "END" && $2 == pin { inside = 0 }
    { print }' "$lef" > "$work/polygon.lef"
expect_failure unparsed_shape "unparsed shape of PIN $pin" "$table" "$work/polygon.lef"

expect_failure missing_lef "cannot read" "$table" "$work/absent.lef"

grep '^#' "$table" > "$work/empty.pins"
expect_failure empty_table "has no pins" "$work/empty.pins" "$lef"

expect_failure missing_table "cannot read" "$work/absent.pins" "$lef"

$python scripts/lef_pins.py compare "$table" "$lef" > "$work/unchanged.log" 2>&1
status=$?
if [[ $status -eq 0 ]] && tail -1 "$work/unchanged.log" | grep -q '^lef pins: PASS ('; then
    echo "ok unchanged: $(tail -1 "$work/unchanged.log")"
    passed=$((passed + 1))
else
    echo "not ok unchanged (exit $status)"
    tail -5 "$work/unchanged.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
