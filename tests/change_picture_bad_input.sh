#!/bin/bash
# usage: tests/change_picture_bad_input.sh [BEFORE_DEF AFTER_DEF USES]
# scripts/change_picture.py must draw the change of revision A, and reject a
# missing layout, a layout without nets, an unparsed wire on a changed net and
# a used spare that the layout lacks; two equal layouts give no change.
set -uo pipefail

cd "$(dirname "$0")/.."
before=$(realpath "${1:-build/final/trammel_srch.def}")
after=$(realpath "${2:-build/finger_limit/revA/final/trammel_srch.def}")
uses=$(realpath "${3:-build/finger_limit/revA/edit/spares_used.tsv}")
check="${PYTHON_EXE:-python3} scripts/change_picture.py"
work=${CHANGE_PICTURE_TEST_DIR:-$PWD/build/tests/change_picture}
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

expect good 0 "nets differ" "$before" "$after" "$work/good.png" --uses "$uses"
expect missing 2 "no file at" "$before" "$work/none.def" "$work/missing.png" --uses "$uses"
expect same 1 "0 nets differ" "$after" "$after" "$work/same.png" --uses "$uses"

# the NETS section cut out
awk '/^NETS / {skip = 1} !skip {print} /^END NETS/ {skip = 0}' "$after" > "$work/no_nets.def"
expect no_nets 2 "no complete NETS section" "$before" "$work/no_nets.def" "$work/no_nets.png" --uses "$uses"

# a via name that neither the LEF nor the DEF knows, on a net of the patch
awk '$1 == "-" && $2 == "eco_finger_limit__017_" {inside = 1}
     inside && !done && sub(/Via2_YX/, "Via2_QQ") {done = 1}
     $NF == ";" {inside = 0} {print}' "$after" > "$work/bad_via.def"
expect bad_via 2 "unparsed word 'Via2_QQ'" "$before" "$work/bad_via.def" "$work/bad_via.png" --uses "$uses"

# a spare that is not placed
{ cat "$uses"; printf 'spare_c99_r99_inv_0\tinv to nothing\n'; } > "$work/uses_unplaced.tsv"
expect unplaced_spare 2 "used spares are not in" "$before" "$after" "$work/unplaced.png" --uses "$work/uses_unplaced.tsv"

# one net of the patch taken out of the layout before, so the picture is a close-up
awk '$1 == "NETS" {$2 -= 1} $1 == "-" && $2 == "eco_finger_limit__017_" {skip = 1}
     skip {if ($NF == ";") skip = 0; next} {print}' "$after" > "$work/one_net.def"
expect one_net 0 "1 net differs" "$work/one_net.def" "$after" "$work/one_net.png" --uses "$uses" --margin 10

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
