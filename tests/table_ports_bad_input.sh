#!/usr/bin/env bash
# The table port check on broken inputs: each case must fail, and the RTL as
# it stands must pass. The last line counts the cases.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${TABLE_PORTS_TEST_DIR:-$root/build/tests/table_ports}
check=$root/scripts/table_ports.sh
passed=0
failed=0

expect() {  # outcome (pass or fail), case name, command...
    local outcome=$1 name=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [[ $outcome == pass && $status -eq 0 ]] || [[ $outcome == fail && $status -ne 0 ]]; then
        echo "PASS $name: check exited $status ($(tail -n 1 "$work/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL $name: check exited $status, expected to $outcome (log $work/$name.log)"
        failed=$((failed + 1))
    fi
}

rm -rf "$work"
mkdir -p "$work"

# a copy of the RTL with one of the patches below
patched() {  # patch name
    local copy=$work/rtl_$1
    mkdir -p "$copy/rtl"
    cp "$root"/rtl/*.sv "$copy/rtl/"
    patch -s -d "$copy" -p0 < "$root/tests/table_ports/$1.patch" || return 1
    echo "$copy/rtl"
}

expect pass rtl env TABLE_PORTS_DIR="$work/rtl" "$check" "$root/rtl"

for name in combinational_request async_read_enable; do
    if copy=$(patched "$name"); then
        expect fail "$name" env TABLE_PORTS_DIR="$work/$name" "$check" "$copy"
    else
        echo "FAIL $name: the patch does not apply"
        failed=$((failed + 1))
    fi
done

mkdir -p "$work/syntax/rtl"
cp "$root"/rtl/*.sv "$work/syntax/rtl/"
echo "module broken (" >> "$work/syntax/rtl/dsp_link.sv"
expect fail syntax_error env TABLE_PORTS_DIR="$work/syntax" "$check" "$work/syntax/rtl"

expect fail missing_folder env TABLE_PORTS_DIR="$work/missing" "$check" "$work/no_such_folder"

mkdir -p "$work/bin"
for command in bash env python3 ls realpath dirname tail cat rm mkdir; do
    ln -sf "$(command -v "$command")" "$work/bin/$command"
done
expect fail missing_yosys env PATH="$work/bin" TABLE_PORTS_DIR="$work/no_yosys" "$check" "$root/rtl"

sed 's/u_pnstate\.g_macro\.u_mem/u_pnstate.g_macro.u_other/g' "$work/rtl/netlist.json" > "$work/renamed.json"
expect fail missing_instance python3 "$root/scripts/table_ports.py" "$work/renamed.json" --top trammel_srch \
    --instance u_offsets.g_macro.u_mem --instance u_pnstate.g_macro.u_mem --static-port scan_en

expect fail scan_en_not_listed python3 "$root/scripts/table_ports.py" "$work/rtl/netlist.json" --top trammel_srch \
    --instance u_offsets.g_macro.u_mem --instance u_pnstate.g_macro.u_mem

echo "table ports bad input: $passed passed, $failed failed"
[[ $failed -eq 0 && $passed -gt 0 ]]
