#!/bin/bash
# The register-by-register proof must fail on a netlist with one gate
# changed (a nand2 made a nor2) and on a missing netlist.
set -uo pipefail

cd "$(dirname "$0")/.."
golden=${1:-build/scan_stitch/trammel_srch.v}
candidate=${2:-build/scan_stitch/trammel_srch.v}
work=${EQUIVALENCE_BAD_DIR:-$PWD/build/tests/equivalence_paired}
rm -rf "$work"
mkdir -p "$work"
for file in "$golden" "$candidate"; do
    [[ -f $file ]] || { echo "equivalence bad input: FAIL: no netlist $file"; exit 1; }
done

passed=0
failed=0
expect_failure() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL $name: the proof passed"
        failed=$((failed + 1))
    elif grep -q "$expected" "$work/$name.log"; then
        echo "ok $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: no '$expected' in $work/$name.log"
        failed=$((failed + 1))
    fi
}

python3 - "$candidate" "$work/changed.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
changed, count = re.subn(r'\bsg13g2_nand2_1\b', 'sg13g2_nor2_1', text, count=1)
if count != 1:
    sys.exit('no nand2 to change')
open(sys.argv[2], 'w').write(changed)
PYTHON

expected="not proved (exit 1)"
expect_failure changed_gate tools/equivalence_paired.sh "$work/changed" "$golden" "$work/changed.v" 4
expected="no netlist"
expect_failure missing_netlist tools/equivalence_paired.sh "$work/missing" "$golden" "$work/absent.v" 4

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
