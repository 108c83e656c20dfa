#!/bin/bash
# usage: [GRADE=157.29] handoff_bad_input.sh REVISION HANDOFF_FOLDER LAYOUT_FOLDER WEST EAST NORTH SOUTH
# Each copy of the hand-off folder breaks one view, and the check of the
# revision must reject it with the expected message.
set -uo pipefail

revision=$1
good=$2
layout=$3
shift 3
orders=("$@")
python=${PYTHON:-python3}
grade=${GRADE:-117.96}
design=trammel_srch
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

check() {
    $python scripts/check_handoff.py "$1" --revision "$revision" --grade "$grade" --final "$layout" --pins "${orders[@]}"
}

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
    check "$folder" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $status -eq 1 ]] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "ok $revision $name: $(grep -m 1 -- "$pattern" "$work/$name.log")"
        passed=$((passed + 1))
    else
        echo "not ok $revision $name (exit $status)"
        cat "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# the shapes of one LEF pin replaced by one rectangle
move_pin() {
    $python - "$@" <<'EOF'
import sys
source, target, name, layer, rect = sys.argv[1:6]
out = []
inside = False
for line in open(source).read().splitlines():
    words = line.split()
    if words[:2] == ["PIN", name]:
        inside = True
    elif inside and words[:1] == ["PORT"]:
        out += [line, f"      LAYER {layer} ;", f"        RECT  {rect} ;"]
        continue
    elif inside and words[:1] in (["LAYER"], ["RECT"]):
        continue
    elif inside and words[:2] == ["END", name]:
        inside = False
    out.append(line)
open(target, "w").write("\n".join(out) + "\n")
EOF
}

if check "$good" > "$work/good.log" 2>&1; then
    echo "ok $revision good views: $(tail -1 "$work/good.log")"
    passed=$((passed + 1))
else
    echo "not ok $revision good views"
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

# a pin without its gate area
folder=$(copy_views gate_area_missing)
rm "$folder/$design.lef"
awk '/^  PIN rx_in_valid$/ {pin = 1} pin && /ANTENNAGATEAREA/ {next} /^  END rx_in_valid$/ {pin = 0} {print}' "$good/$design.lef" > "$folder/$design.lef"
expect_failure gate_area_missing "FAIL  LEF antenna figures, one ANTENNAGATEAREA and one ANTENNADIFFAREA, on every signal pin, rx_in_valid has 0 and 1" "$folder"

# the diode of the first input pin that has one left out of its diffusion
# area (which pins have a diode depends on the layout)
folder=$(copy_views diffusion_area_wrong)
rm "$folder/$design.lef"
diode_pin=$(awk '/^  PIN / {pin = $2} /^    DIRECTION INPUT/ {input = pin} /ANTENNADIFFAREA/ && pin == input && $2 + 0 > 0 {print pin; exit}' "$good/$design.lef")
if [[ -z $diode_pin ]]; then
    echo "not ok $revision diffusion_area_wrong: no input pin of $good/$design.lef has a diffusion area"
    failed=$((failed + 1))
else
    awk -v name="$diode_pin" '$1 == "PIN" && $2 == name {pin = 1} pin && /ANTENNADIFFAREA/ {sub(/[0-9.]+ ;/, "0.0 ;")} $1 == "END" && $2 == name {pin = 0} {print}' \
        "$good/$design.lef" > "$folder/$design.lef"
    expect_failure diffusion_area_wrong "differ (gate/diffusion um2) ${diode_pin//[/\\[}" "$folder"
fi

# two DSP pins exchanged on the north edge
folder=$(copy_views pins_exchanged)
rm "$folder/$design.lef"
first=$(grep -A10 '^  PIN dsp_in_data\[0\]$' "$good/$design.lef" | awk '$1 == "RECT" {$1 = ""; sub(/ *;$/, ""); print; exit}')
second=$(grep -A10 '^  PIN dsp_in_data\[1\]$' "$good/$design.lef" | awk '$1 == "RECT" {$1 = ""; sub(/ *;$/, ""); print; exit}')
move_pin "$good/$design.lef" "$work/exchanged.lef" "dsp_in_data[0]" Metal2 "$second"
move_pin "$work/exchanged.lef" "$folder/$design.lef" "dsp_in_data[1]" Metal2 "$first"
expect_failure pins_exchanged "FAIL  LEF pins on the north edge in the order of .*north.txt (68 pins), out of order at dsp_in_data\[1\]" "$folder"

# the sample-bus valid on the other revision's edge
folder=$(copy_views valid_on_other_edge)
rm "$folder/$design.lef"
if [[ $revision == A ]]; then
    move_pin "$good/$design.lef" "$folder/$design.lef" rx_out_valid Metal2 "2199.85 0 2200.15 1"
    expect_failure valid_on_other_edge "FAIL  revision A: rx_out_data\[95:0\] and rx_out_valid on the east edge (97 pins), not rx_out_valid (south)" "$folder"
else
    move_pin "$good/$design.lef" "$folder/$design.lef" rx_out_valid Metal3 "2657 346.35 2658 346.65"
    expect_failure valid_on_other_edge "FAIL  revision B: rx_out_data\[95:0\] and rx_out_valid on the south edge (97 pins), not rx_out_valid (east)" "$folder"
fi

# a GDS whose label of fa_valid is 50 um away from its pin
folder=$(copy_views label_moved)
rm "$folder/$design.gds"
$python - "$good/$design.gds" "$folder/$design.gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        if shape.text_string == "fa_valid":
            shape.text = shape.text.moved(0, int(50 / layout.dbu))
layout.write(sys.argv[2])
EOF
expect_failure label_moved "FAIL  GDS labels of the 349 signal pins lie on the LEF pins, not fa_valid" "$folder"

# a netlist for LVS with a cell cut off from VSS
folder=$(copy_views supply_open)
rm "$folder/${design}_pg.v"
sed '0,/\.VSS(VSS)/s//.VSS(VDD)/' "$good/${design}_pg.v" > "$folder/${design}_pg.v"
expect_failure supply_open "FAIL  ${design}_pg.v: each of .* connects VDD and VSS, not " "$folder"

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

# the DSP budgets of another revision or grade
folder=$(copy_views other_dsp_budget)
rm "$folder/${design}_func.sdc"
other=$([[ $revision == A && $grade == 117.96 ]] && echo 4.4 || echo 3.4)
sed -E "s/set dsp_input_delay [0-9.]+/set dsp_input_delay $other/" "$good/${design}_func.sdc" > "$folder/${design}_func.sdc"
expect_failure other_dsp_budget "FAIL  port budgets of ${design}_func.sdc are revision $revision's .*, not dsp_in_data\[0\] $other" "$folder"

# the other grade's period
folder=$(copy_views other_period)
rm "$folder/${design}_func.sdc"
period=$([[ $grade == 117.96 ]] && echo 6.357 || echo 8.477)
expected=$([[ $grade == 117.96 ]] && echo 8.477 || echo 6.357)
sed -E "s/^set clock_period [0-9.]+/set clock_period $period/" "$good/${design}_func.sdc" > "$folder/${design}_func.sdc"
expect_failure other_period "FAIL  ${design}_func.sdc clocks clk at $period ns, $expected expected" "$folder"

# the sleep controller's requests timed at the tester's budget in shift
folder=$(copy_views shift_sleep_budget)
rm "$folder/${design}_shift.sdc"
sed -E 's/^set_input_delay -clock clk 0.0 \$sleep_requests$/set_input_delay -clock clk 16.0 $sleep_requests/' \
    "$good/${design}_shift.sdc" > "$folder/${design}_shift.sdc"
expect_failure shift_sleep_budget "FAIL  port budgets of ${design}_shift.sdc are revision $revision's .*, not slp_corr_ack 16.0 (0.0 expected); slp_wake_req 16.0 (0.0 expected)" "$folder"

# a missing view
folder=$(copy_views missing_shift_sdc)
rm "$folder/${design}_shift.sdc"
expect_failure missing_shift_sdc "FAIL  ${design}_shift.sdc present" "$folder"

folder=$(copy_views missing_spef)
rm "$folder/${design}_fast_1p32V_m40C.spef"
expect_failure missing_spef "FAIL  ${design}_fast_1p32V_m40C.spef present" "$folder"

# a pin order that is not the revision's
folder=$(copy_views wrong_pin_order)
rm "$folder/pins/south.txt"
grep -v '^rx_out' "${orders[3]}" > "$folder/pins/south.txt"
echo "rx_out_valid" >> "$folder/pins/south.txt"
expect_failure wrong_pin_order "FAIL  pins/south.txt equals ${orders[3]}" "$folder"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
