#!/bin/bash
# scripts/drc_summary.py must pass a run with only listed rules and fail on
#   an unlisted rule, a listed rule above its count, a truncated database,
#   an unfinished run, two databases, a rule that the log names but the
#   database lacks, and a marker without a rule name.
set -uo pipefail

cd "$(dirname "$0")/.."
work=${DRC_SUMMARY_BAD_DIR:-$PWD/build/tests/drc_summary}
rm -rf "$work"
mkdir -p "$work"
failed=0

item() {   # item RULE [VALUE]
    printf '  <item>\n   <category>%s</category>\n   <cell>trammel_srch</cell>\n   <values>\n    <value>%s</value>\n   </values>\n  </item>\n' "$1" "${2:-box: (0,0;1,1)}"
}

make_case() {   # make_case NAME LOG_TAIL ITEMS...
    local name=$1 tail=$2
    shift 2
    mkdir -p "$work/$name/run"
    {
        printf "<?xml version='1.0' encoding='utf-8'?>\n<report-database>\n <top-cell>trammel_srch</top-cell>\n <items>\n"
        for entry in "$@"; do item $entry; done
        printf " </items>\n</report-database>\n"
    } > "$work/$name/run/a_trammel_srch_full.lyrdb"
    {
        echo "INFO    | KLayout version detected: 0.30.8"
        echo "$tail"
        echo "INFO    | Total DRC Run time: 10.00 seconds (including execution, analysis, and reporting)"
    } > "$work/$name/drc.log"
}

expect() {   # expect NAME pass|fail
    python3 scripts/drc_summary.py "$work/$1/run" "$work/$1/drc.log" --expect scripts/drc_expected.txt > "$work/$1.out" 2>&1
    local status=$?
    if { [[ $2 == pass ]] && [[ $status -eq 0 ]]; } || { [[ $2 == fail ]] && [[ $status -ne 0 ]]; }; then
        echo "drc summary bad input: $1: $2 as expected ($(tail -1 "$work/$1.out"))"
    else
        cat "$work/$1.out"
        echo "drc summary bad input: $1: FAIL (wanted $2, exit $status)"
        failed=1
    fi
}

named="ERROR   | Violated rules are : {'M1.j', 'metal1_pin_Offgrid'}"
make_case good "$named" "'M1.j' text:_'ratio_percent_____:_26.0'" metal1_pin_Offgrid metal1_pin_Offgrid
expect good pass

make_case unlisted "ERROR   | Violated rules are : {'M1.b', 'M1.j'}" "'M1.j'" "'M1.b'"
expect unlisted fail

offgrid=()
for i in $(seq 5121); do offgrid+=(metal1_pin_Offgrid); done
make_case over_count "ERROR   | Violated rules are : {'metal1_pin_Offgrid'}" "${offgrid[@]}"
expect over_count fail

make_case truncated "$named" "'M1.j'" metal1_pin_Offgrid
head -c 200 "$work/truncated/run/a_trammel_srch_full.lyrdb" > "$work/truncated/run/cut" \
    && mv "$work/truncated/run/cut" "$work/truncated/run/a_trammel_srch_full.lyrdb"
expect truncated fail

make_case unfinished "$named" "'M1.j'" metal1_pin_Offgrid
grep -v "Total DRC Run time" "$work/unfinished/drc.log" > "$work/unfinished/log" && mv "$work/unfinished/log" "$work/unfinished/drc.log"
expect unfinished fail

make_case two_databases "$named" "'M1.j'" metal1_pin_Offgrid
cp "$work/two_databases/run/a_trammel_srch_full.lyrdb" "$work/two_databases/run/a_trammel_srch_metal1.lyrdb"
expect two_databases fail

make_case named_not_found "ERROR   | Violated rules are : {'M1.j', 'V1.a'}" "'M1.j'"
expect named_not_found fail

make_case no_rule_name "$named" "'M1.j'" "''"
expect no_rule_name fail

if [[ $failed -ne 0 ]]; then
    echo "drc summary bad input: FAIL"
    exit 1
fi
echo "drc summary bad input: PASS (8 cases)"
