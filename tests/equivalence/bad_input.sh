#!/bin/bash
# The unit check must fail on a copy of the RTL in which a new candidate
# also passes an entry of equal key, since 1.0 keeps the older entry above it,
# and on one in which a clock gate of release 1.4 misses a load condition.
set -uo pipefail

cd "$(dirname "$0")/../.."
work=${UNIT_EQUIVALENCE_BAD_DIR:-$PWD/build/tests/equivalence_units}
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i -e 's/(key_new > key_list\[i\])/(key_new >= key_list[i])/' "$work/rtl/peak_track.sv"
if cmp -s rtl/peak_track.sv "$work/rtl/peak_track.sv"; then
    echo "unit equivalence bad input: FAIL: the comparison edit did not apply"
    exit 1
fi

UNIT_EQUIVALENCE_DIR=$work/run tools/unit_equivalence.sh "$work/rtl" peak_track > "$work/out.log" 2>&1
status=$?
cat "$work/out.log"
if [[ $status -ne 0 ]] && grep -q "^peak_track  *not equivalent (exit 1" "$work/out.log"; then
    echo "unit equivalence bad input: PASS (the broken comparison was found)"
else
    echo "unit equivalence bad input: FAIL: the broken comparison was not found"
    exit 1
fi

# A gate of release 1.4 that misses one of its bank's load conditions must
# be found too: the PN generator's next-pilot gate without its step term.
cp -r rtl "$work/rtl_gate"
sed -i -e 's/\.enable      (next_load | next_step),/.enable      (next_load),/' "$work/rtl_gate/pn_gen.sv"
if cmp -s rtl/pn_gen.sv "$work/rtl_gate/pn_gen.sv"; then
    echo "unit equivalence bad input: FAIL: the gate edit did not apply"
    exit 1
fi

UNIT_EQUIVALENCE_DIR=$work/run_gate tools/unit_equivalence.sh "$work/rtl_gate" pn_gen > "$work/out_gate.log" 2>&1
status=$?
cat "$work/out_gate.log"
if [[ $status -ne 0 ]] && grep -q "^pn_gen  *not equivalent (exit 1" "$work/out_gate.log"; then
    echo "unit equivalence bad input: PASS (the gate without its step term was found)"
else
    echo "unit equivalence bad input: FAIL: the gate without its step term was not found"
    exit 1
fi
