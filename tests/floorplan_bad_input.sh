#!/bin/bash
# usage: floorplan_bad_input.sh GOOD_DEF
# Each copy of the layout breaks one floorplan or scan target, and the check
# must reject it with the expected message.
set -uo pipefail

good=$1
check="${PYTHON:-python3} scripts/check_floorplan.py --utilization-band 0 100"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2 layout=$3
    $check "$layout" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "ok $name"
        passed=$((passed + 1))
    else
        echo "not ok $name (exit $status)"
        cat "$work/$name.log"
        failed=$((failed + 1))
    fi
}

if $check "$good" > "$work/good.log" 2>&1; then
    echo "ok good layout"
    passed=$((passed + 1))
else
    echo "not ok good layout"
    cat "$work/good.log"
    failed=$((failed + 1))
fi

# u_snap0 turned by 90 degrees
sed -E 's/^( *- u_snap0[./][^ ]* RM_IHPSG13_[^ ]* \+ [A-Z]+ \( [0-9-]+ [0-9-]+ \)) N ;/\1 W ;/' "$good" > "$work/rotated.def"
expect_failure rotated "u_snap0.* is rotated" "$work/rotated.def"

# u_energy1 moved into the free south-east region
sed -E 's/^( *- u_energy1[./][^ ]* RM_IHPSG13_[^ ]* \+ [A-Z]+ \() [0-9-]+ ([0-9-]+ \))/\1 1640000 \2/' "$good" > "$work/south_east.def"
expect_failure south_east "u_energy1 lies in the free south-east region" "$work/south_east.def"

# rx_in_valid moved from the west edge to the north edge
awk '/^ *- rx_in_valid / {pin = 1} pin && /PLACED/ {sub(/\( [0-9-]+ [0-9-]+ \)/, "( 1800000 1225500 )"); pin = 0} {print}' "$good" > "$work/wrong_edge.def"
expect_failure wrong_edge "rx_in_valid lies at .* not on the west edge" "$work/wrong_edge.def"

# scan_in[0], the first south pin, moved west out of the eastern third
awk '/^ *- scan_in\[0\] / {pin = 1} pin && /PLACED/ {sub(/\( [0-9-]+ [0-9-]+ \)/, "( 1000000 500 )"); pin = 0} {print}' "$good" > "$work/south_pins.def"
expect_failure south_pins "the south pins .* are not at the west end of the eastern third" "$work/south_pins.def"

# the first flop of chain 0 loses its scan input
net=$(awk '/^ *- scan_in\[0\] /,/;/' "$good" | grep -o 'NET [^ ]*' | head -1 | cut -d' ' -f2)
awk -v net="$net" '$1 == "-" && $2 == net {cut = 1} cut {gsub(/\( [^ ]+ SCD \)/, "")} /;/ {cut = 0} {print}' "$good" > "$work/broken_chain.def"
expect_failure broken_chain "chain 0 breaks after 0 flops" "$work/broken_chain.def"

# a plain cell inside the halo of u_peaks
location=$(grep -E '^ *- u_peaks[./][^ ]* RM_IHPSG13_' "$good" | grep -o '( [0-9-]* [0-9-]* )' | head -1 | tr -d '()')
read -r x y <<< "$location"
cell=$(grep -E '^ *- [^ ]+ sg13g2_(inv|nand2)_1 \+ PLACED' "$good" | head -1 | awk '{print $2}')
awk -v cell="$cell" -v x="$x" -v y="$y" '$1 == "-" && $2 == cell {sub(/\( [0-9-]+ [0-9-]+ \)/, "( " x - 2000 " " y " )")} {print}' "$good" > "$work/halo.def"
expect_failure halo "cells inside macro halos" "$work/halo.def"

# u_snap1 moved west until it abuts u_snap0
snap0=$(grep -E '^ *- u_snap0[./][^ ]* RM_IHPSG13_' "$good" | grep -o '( [0-9-]* [0-9-]* )' | head -1 | tr -d '()')
read -r x0 y0 <<< "$snap0"
sed -E "s/^( *- u_snap1[./][^ ]* RM_IHPSG13_[^ ]* \+ [A-Z]+ \() [0-9-]+ ([0-9-]+ \))/\1 $((x0 + 416640)) \2/" "$good" > "$work/abutted.def"
expect_failure abutted "u_snap0 and u_snap1 stand 0.00 um apart" "$work/abutted.def"

# a signal wire on TopMetal2
sed -E '0,/^( *- [^ ]+ \( PIN rx_in_data\[0\] \).*)$/s//\1\n      + ROUTED TopMetal2 ( 0 0 ) ( 100 * )/' "$good" > "$work/top_metal.def"
expect_failure top_metal "signal wires on .*TopMetal2" "$work/top_metal.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
