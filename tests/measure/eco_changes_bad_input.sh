#!/bin/bash
# usage: tests/measure/eco_changes_bad_input.sh [DEF]
# The routed layout is compared with itself, and with copies of it that are
# changed or broken in one way each, which must give the expected exit status and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
good=$(realpath "${1:-build/final/trammel_srch.def}")
check="${PYTHON:-python3} scripts/measure/eco_changes.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/eco_changes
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

expect good 0 "^touched 0 of 1500 \(added 0, removed 0, resized 0, moved 0\)" "$good" "$good"
expect missing 2 "no file" "$good" "$work/none.def"

# one logic cell moved by a site, which counts but passes, and fails against a limit of 0
awk '$3 == "sg13g2_nand2_1" && $5 == "PLACED" && !done {$7 += 480; done = 1} {print}' "$good" > "$work/moved.def"
expect moved_logic 0 "^touched 1 of 1500 \(added 0, removed 0, resized 0, moved 1\)" "$good" "$work/moved.def"
expect over_limit 1 "FAIL touched 1, more than the limit of 0" "$good" "$work/moved.def" --limit 0

# one fill cell removed, with the count in the header to match
awk '/^COMPONENTS / {$2 = $2 - 1} / sg13g2_fill_8 / && !done {done = 1; next} {print}' "$good" > "$work/fill.def"
expect fill 0 "^fill removed 1, added 0" "$good" "$work/fill.def"

# a leaf buffer of the clock tree moved
awk '$2 == "clkbuf_leaf_0_clk" {for (i = 3; i < NF; i++) if ($i == "PLACED") $(i + 2) += 480} {print}' "$good" > "$work/clock_buffer.def"
expect clock_buffer 1 "^clock-network cells changed 1 of [0-9]+" "$good" "$work/clock_buffer.def"

# a register resized
sed -E '0,/ sg13g2_sdfrbpq_1 \+/s// sg13g2_sdfrbpq_2 +/' "$good" > "$work/flop.def"
expect resized_flop 1 "FAIL flops, clock gates and SRAMs changed 1" "$good" "$work/flop.def"

# the first wire of the root's output net shifted by a track
awk '$2 == "clknet_0_clk" {inside = 1}
     inside && $1 == "NEW" && !done {for (i = 3; i < NF; i++) if ($i == "(") break; $(i + 1) += 480; done = 1}
     / ;$/ {inside = 0} {print}' "$good" > "$work/clock_net.def"
expect clock_net 1 "^clock nets rerouted 1 of [0-9]+" "$good" "$work/clock_net.def"

# sections missing or cut short
awk '/^COMPONENTS /, /^END COMPONENTS/ {next} {print}' "$good" > "$work/no_components.def"
expect no_components 2 "no COMPONENTS section" "$good" "$work/no_components.def"
awk '/^NETS / {start = NR} start && NR > start + 200000 {exit} {print}' "$good" > "$work/truncated.def"
expect truncated 2 "no complete NETS section" "$good" "$work/truncated.def"

# one component too few for the header, and a placement without its y
awk '/ sg13g2_nand2_1 / && !done {done = 1; next} {print}' "$good" > "$work/short.def"
expect count 2 "COMPONENTS declares [0-9]+, read [0-9]+" "$good" "$work/short.def"
sed -E '0,/ sg13g2_nand2_1 \+ PLACED \( ([0-9]+) [0-9]+ /s// sg13g2_nand2_1 + PLACED ( \1 /' "$good" > "$work/unparsed.def"
expect unparsed 2 "unparsed placement of" "$good" "$work/unparsed.def"

# clock port renamed
sed -E 's/^( *- )clk \+ NET clk /\1clk_in + NET clk_in /; s/\( PIN clk \)/( PIN clk_in )/' "$good" > "$work/no_clock.def"
expect no_clock_port 2 "no clock port clk" "$good" "$work/no_clock.def"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
