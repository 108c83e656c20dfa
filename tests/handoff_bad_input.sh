#!/bin/bash
# usage: handoff_bad_input.sh HANDOFF_FOLDER
# Each copy of the hand-off folder breaks one view, and the check must reject
# it with the expected message.
set -uo pipefail

good=$1
check="${PYTHON:-python3} scripts/check_handoff.py"
design=trammel_srch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# a folder of links to the good views, in which one view is replaced
copy_views() {
    local folder=$work/$1
    mkdir -p "$folder/pins"
    for view in "$good"/*.* "$good"/pins/*.txt; do
        ln -s "$(realpath "$view")" "$folder/${view#"$good"/}"
    done
    echo "$folder"
}

expect_failure() {
    local name=$1 pattern=$2 folder=$3
    $check "$folder" > "$work/$name.log" 2>&1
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
    echo "ok good views"
    passed=$((passed + 1))
else
    echo "not ok good views"
    cat "$work/good.log"
    failed=$((failed + 1))
fi

# fa_valid left out of the abstract
folder=$(copy_views pin_removed)
rm "$folder/$design.lef"
awk '/^  PIN fa_valid$/ {skip = 1} !skip {print} /^  END fa_valid$/ {skip = 0}' "$good/$design.lef" > "$folder/$design.lef"
expect_failure pin_removed "FAIL  LEF has 348 signal pins, missing fa_valid" "$folder"

# a TopMetal2 obstruction in the abstract
folder=$(copy_views top_metal)
rm "$folder/$design.lef"
sed -E '0,/^    LAYER TopMetal1 ;$/s//    LAYER TopMetal2 ;\n      RECT 0 0 10 10 ;\n&/' "$good/$design.lef" > "$folder/$design.lef"
expect_failure top_metal "FAIL  LEF leaves TopMetal2 TopVia2 free" "$folder"

# the slow view given as the fast one, as a session with both corners loaded writes it
folder=$(copy_views fast_as_slow)
rm "$folder/${design}_fast_1p32V_m40C.lib"
sed 's/^library (\(.*\)_slow_1p08V_125C)/library (\1_fast_1p32V_m40C)/' "$good/${design}_slow_1p08V_125C.lib" > "$folder/${design}_fast_1p32V_m40C.lib"
expect_failure fast_as_slow "FAIL  fast clock-to-output below slow on 0 of 203 outputs" "$folder"

# a Liberty view that OpenSTA cannot read
folder=$(copy_views broken_liberty)
rm "$folder/${design}_typ_1p20V_25C.lib"
head -n -3 "$good/${design}_typ_1p20V_25C.lib" > "$folder/${design}_typ_1p20V_25C.lib"
expect_failure broken_liberty "FAIL  trammel_srch_typ_1p20V_25C.lib: Liberty ends inside a group" "$folder"

# constraints that still source the common file
folder=$(copy_views sourced_sdc)
rm "$folder/${design}_shift.sdc"
{ echo "source constraints/common.sdc"; cat "$good/${design}_shift.sdc"; } > "$folder/${design}_shift.sdc"
expect_failure sourced_sdc "FAIL  ${design}_shift.sdc sources nothing, has source constraints/common.sdc" "$folder"

# a missing view
folder=$(copy_views missing_spef)
rm "$folder/${design}_fast_1p32V_m40C.spef"
expect_failure missing_spef "FAIL  ${design}_fast_1p32V_m40C.spef present" "$folder"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
