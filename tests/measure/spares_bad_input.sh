#!/bin/bash
# usage: tests/measure/spares_bad_input.sh [DEF NETLIST]
# The final layout is checked as it is, and copies of it with one spare cell
# broken, or taken into the logic, in each must give the expected exit status
# and message.
set -uo pipefail

cd "$(dirname "$0")/../.."
good=$(realpath "${1:-build/final/trammel_srch.def}")
netlist=$(realpath "${2:-build/final/trammel_srch.v}")
check="${PYTHON:-python3} scripts/measure/spares.py"
work=${MEASURE_TEST_DIR:-$PWD/build/tests/measure}/spares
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

# edits of both views: a pin moved onto the net of another cell's pin (or left
# open), a pin moved onto a new net that another cell's pin drives, a spare flop
# taken out of its chain, a whole group removed
cat > "$work/edit.py" <<'EOF'
import re
import sys

def statement(text, inst):
    name = inst.replace("\\", "")
    if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
        name = "\\" + name
    start = re.search(r"\n\s*\S+\s+" + re.escape(name) + r"\s+\(", text).start()
    return start, text.index(");", start) + 2

def net_of(text, inst, pin):
    start, end = statement(text, inst)
    found = re.search(r"\." + pin + r"\(([^)]*)\)", text[start:end])
    return found.group(1) if found else ""

def connect(text, inst, pin, net):
    start, end = statement(text, inst)
    body = text[start:end]
    if re.search(r"\." + pin + r"\(", body):
        body = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", body)
    else:
        body = body.replace("(", f"(.{pin}({net}),", 1)
    return text[:start] + body + text[end:]

action, def_in, netlist_in, def_out, netlist_out, *rest = sys.argv[1:]
layout, netlist = open(def_in).read(), open(netlist_in).read()
if action == "reconnect":
    inst, pin, *owner = rest
    layout = layout.replace(f"( {inst} {pin} )", "")
    if owner:
        layout = layout.replace(f"( {owner[0]} {owner[1]} )", f"( {owner[0]} {owner[1]} ) ( {inst} {pin} )", 1)
    netlist = connect(netlist, inst, pin, net_of(netlist, owner[0], owner[1]) if owner else "")
elif action == "drive":
    inst, pin, load, load_pin = rest
    net = f"{inst}_{pin}"
    layout = layout.replace(f"( {load} {load_pin} )", "")
    layout = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;\n"
                    f"    - {net} ( {inst} {pin} ) ( {load} {load_pin} ) + USE SIGNAL ;", layout, count=1, flags=re.M)
    netlist = netlist.replace("\n wire ", f"\n wire {net};\n wire ", 1)
    netlist = connect(connect(netlist, inst, pin, net), load, load_pin, net)
elif action == "unchain":
    flop, = rest
    start = layout.rfind("\n    - ", 0, layout.index(f"( {flop} Q )"))
    head = re.match(r"[^+;]*", layout[start:]).group()
    loads = [group for group in re.findall(r"\( \S+ \S+ \)", head) if group != f"( {flop} Q )"]
    for group in loads:
        layout = layout.replace(group, "", 1)
    layout = layout.replace(f"( {flop} SCD )", " ".join(loads))
    scan_q, scan_d = net_of(netlist, flop, "Q"), net_of(netlist, flop, "SCD")
    start, end = statement(netlist, flop)
    outside = (netlist[:start] + "\0" + netlist[end:]).replace(f"({scan_q})", f"({scan_d})")
    body = re.sub(r"\.SCD\([^)]*\)", ".SCD()", netlist[start:end])
    netlist = outside.replace("\0", body)
elif action == "drop":
    group, = rest
    component = re.compile(r"    - " + group + r"_\S+ [^\s(]\S* \+")
    lines = [line for line in layout.split("\n") if not component.match(line)]
    removed = layout.count("\n") - len(lines) + 1
    layout = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;",
                    "\n".join(lines), flags=re.M)
    layout = re.sub(r"\( " + group + r"_\S+ \S+ \) ?", "", layout)
    netlist = re.sub(r"\n\s*\S+\s+" + group + r"_\w+\s+\(.*?\);", "", netlist, flags=re.S)
open(def_out, "w").write(layout)
open(netlist_out, "w").write(netlist)
EOF
edit() {
    local action=$1 name=$2
    shift 2
    ${PYTHON:-python3} "$work/edit.py" "$action" "$good" "$netlist" "$work/$name.def" "$work/$name.v" "$@"
}

# a further edit of a copy made before
edit_copy() {
    local from=$1 action=$2 name=$3
    shift 3
    ${PYTHON:-python3} "$work/edit.py" "$action" "$work/$from.def" "$work/$from.v" "$work/$name.def" "$work/$name.v" "$@"
}

expect_row() {
    local name=$1 table=$2 pattern=$3
    if grep -Pq -- "$pattern" "$table"; then
        echo "ok $name: $(grep -m 1 -P -- "$pattern" "$table")"
        passed=$((passed + 1))
    else
        echo "not ok $name (no line of $table matches)"
        failed=$((failed + 1))
    fi
}

# the cells of the first spare group, a clock gate and a tie-high cell
flop=$(grep -m 1 -oE "spare_c[0-9]{2}_r[0-9]{2}_flop_0" "$good")
group=${flop%_flop_0}
gate=$(awk '$1 == "-" && $3 ~ /^sg13g2_s?lgcp_/ {print $2; exit}' "$good")
tiehi=$(awk '$1 == "-" && $3 == "sg13g2_tiehi" {print $2; exit}' "$good")
read -r driver load < <(awk '$1 == "-" && $2 ~ /^_[0-9]+_$/ && $3 == "sg13g2_nand2_1" {printf "%s ", $2; if (++n == 2) exit}' "$good")

expect good 0 "^spares: PASS" "$good" "$netlist" --table "$work/good.tsv"
expect missing_def 2 "no DEF at" "$work/none.def" "$netlist"
expect missing_netlist 2 "no netlist" "$good" "$work/none.v"
{ cat flow/spare_plan.txt; echo "cell_rows 2"; } > "$work/unknown_entry.txt"
expect unknown_plan_entry 2 "unknown plan entry 'cell_rows 2'" "$good" "$netlist" --plan "$work/unknown_entry.txt"

# inputs and outputs of the logic spares
edit reconnect floating "${group}_nand2_1" A
expect floating_input 1 "^FAIL def: ${group}_nand2_1 A is open" "$work/floating.def" "$work/floating.v"
expect floating_input_netlist 1 "^FAIL netlist: ${group}_nand2_1 A is open" "$good" "$work/floating.v"
edit reconnect loaded "${group}_nand2_1" Y "${group}_tie_0" L_LO
expect loaded_output 1 "^FAIL def: ${group}_nand2_1 Y drives ${group}_lo_0 with" "$work/loaded.def" "$work/loaded.v"

# a group gone from both views
edit drop no_group "$group"
expect missing_group 1 "^FAIL 77 spare groups, the plan has 78" "$work/no_group.def" "$work/no_group.v"

# the spare flop's clock, reset and scan chain
edit reconnect gated "$flop" CLK "$gate" GCLK
expect gated_clock 1 "^FAIL def: $flop CLK traces to .*a clock gate" "$work/gated.def" "$work/gated.v"
edit reconnect tied_reset "$flop" RESET_B "$tiehi" L_HI
expect tied_reset 1 "^FAIL def: $flop RESET_B traces to .*sg13g2_tiehi" "$work/tied_reset.def" "$work/tied_reset.v"
edit unchain unchained "$flop"
expect unchained 1 "^FAIL (def|netlist): $flop is on no scan chain" "$work/unchained.def" "$work/unchained.v"

# a spare moved by a site since it was placed
awk -v name="${group}_nand2_1" '$2 == name && $5 == "FIXED" {$7 += 480} {print}' "$good" > "$work/placed.def"
expect kept_place 0 "^kept 1092 of 1092 spares" "$good" "$netlist" --placed "$good"
expect moved_spare 1 "^FAIL ${group}_nand2_1 was sg13g2_nand2_1 at" "$good" "$netlist" --placed "$work/placed.def"

# spares taken into the logic by a metal change, against the list of used spares
printf '# instance\tfunction\n' > "$work/uses_none.txt"
expect good_uses 0 "^used: none$" "$good" "$netlist" --uses "$work/uses_none.txt"
edit reconnect used_gate "${group}_nand2_1" A "$driver" Y
edit_copy used_gate drive used_gate "${group}_nand2_1" Y "$load" A
{ cat "$work/uses_none.txt"; printf '%s\tu_patch.limit_select\n' "${group}_nand2_1"; } > "$work/uses_gate.txt"
expect used_gate 0 "^used: nand2 1$" "$work/used_gate.def" "$work/used_gate.v" \
    --uses "$work/uses_gate.txt" --table "$work/used_gate.tsv"
expect_row used_gate_table "$work/used_gate.tsv" "\t${group}_nand2_1\t.*\tused\tu_patch\.limit_select$"
expect used_gate_unlisted 1 "^FAIL ${group}_nand2_1 is used \(A on .*\) but not listed" \
    "$work/used_gate.def" "$work/used_gate.v" --uses "$work/uses_none.txt"
expect used_gate_without_list 1 "^FAIL def: ${group}_nand2_1 A on .*not by one tie cell" "$work/used_gate.def" "$work/used_gate.v"
{ cat "$work/uses_gate.txt"; printf '%s\tu_patch.spare_select\n' "${group}_nand2_0"; } > "$work/uses_unused.txt"
expect listed_unused 1 "^FAIL ${group}_nand2_0 \(u_patch.spare_select\) is listed but is not used" \
    "$work/used_gate.def" "$work/used_gate.v" --uses "$work/uses_unused.txt"
{ cat "$work/uses_gate.txt"; printf 'spare_c99_r99_nand2_0\tu_patch.spare_select\n'; } > "$work/uses_missing.txt"
expect listed_missing 1 "^FAIL spare_c99_r99_nand2_0 \(u_patch.spare_select\) is listed but is no spare" \
    "$work/used_gate.def" "$work/used_gate.v" --uses "$work/uses_missing.txt"
{ cat "$work/uses_gate.txt"; printf '%s u_patch.spare_select\n' "${group}_nand2_0"; } > "$work/uses_unparsed.txt"
expect uses_unparsed 2 "uses_unparsed.txt:3: unparsed line" \
    "$work/used_gate.def" "$work/used_gate.v" --uses "$work/uses_unparsed.txt"
expect uses_missing_file 2 "no list of used spares" "$work/used_gate.def" "$work/used_gate.v" --uses "$work/none.txt"

# a used spare flop stays on the clock, the reset and its chain
edit reconnect used_flop "$flop" D "$driver" Y
edit_copy used_flop reconnect used_flop "$load" B "$flop" Q
{ cat "$work/uses_none.txt"; printf '%s\tu_patch.limit_hold\n' "$flop"; } > "$work/uses_flop.txt"
expect used_flop 0 "^used: flop 1$" "$work/used_flop.def" "$work/used_flop.v" --uses "$work/uses_flop.txt"
edit_copy used_flop reconnect used_flop_reset "$flop" RESET_B "$tiehi" L_HI
expect used_flop_reset 1 "^FAIL def: $flop RESET_B traces to .*sg13g2_tiehi" \
    "$work/used_flop_reset.def" "$work/used_flop_reset.v" --uses "$work/uses_flop.txt"

# distance limit below what the lattice gives
expect near_limit 1 "^FAIL [a-z0-9]+: [0-9]+ cells farther than 50 um" "$good" "$netlist" --limit 50

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
