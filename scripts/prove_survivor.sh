#!/usr/bin/env bash
# k-induction proofs that stand behind the reasons given for surviving mutants
# (verification document, Mutation). Each proof is formal/PROOF.sv with its
# formal/PROOF.sby and runs on one RTL unit, whose source can be replaced
# (the top-level proof also reads the units that it keeps):
#   capture_gate_hold   snap_capture   the capture clock gate blocks only edges
#                                      that change nothing (mutant 9)
#   peak_rank_hold      peak_track     the write rank is 0 while not writing
#                                      (mutant 22)
#   dsp_take_hold       dsp_link       the input register holds the word of the
#                                      edge before while it is valid, given a
#                                      table write granted in its own cycle
#                                      (mutant 101)
#   table_write_grant   trammel_srch   the top level grants every table write
#                                      request in its own cycle (mutant 101)
# Usage: scripts/prove_survivor.sh PROOF [unit source]   (from any folder)
# Exit 0 only when the solver reports PASS for the base case and the induction
# step; a missing tool, file or status line, a failed or undecided proof, or a
# time-out exits 1.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
proof=${1:-}
other_units=()
other_formal=()
case "$proof" in
  capture_gate_hold) unit=snap_capture ;;
  peak_rank_hold) unit=peak_track ;;
  dsp_take_hold) unit=dsp_link ;;
  table_write_grant)
    unit=trammel_srch
    other_units=(reset_sync sync_2ff slp_if snap_capture search_ctrl drift_est dsp_link)
    other_formal=(top_cut_units.sv) ;;
  *) echo "survivor proof: unknown proof '$proof' (capture_gate_hold, peak_rank_hold, dsp_take_hold, table_write_grant)"; exit 1 ;;
esac
source_file=${2:-$root/rtl/$unit.sv}
work=${SURVIVOR_PROOF_WORK:-$root/build/formal/$proof}
limit=${SURVIVOR_PROOF_SECONDS:-300}

for command in sby yosys yices-smt2 timeout; do
  command -v "$command" >/dev/null || { echo "survivor proof $proof: missing command $command"; exit 1; }
done
files=("$root/formal/$proof.sv" "$root/formal/$proof.sby" "$root/formal/clock_gate_model.sv")
for name in "${other_formal[@]}"; do
  files+=("$root/formal/$name")
done
for name in "${other_units[@]}"; do
  files+=("$root/rtl/$name.sv")
done
for file in "$source_file" "${files[@]}"; do
  [ -s "$file" ] || { echo "survivor proof $proof: missing file $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
cp "${files[@]}" "$work/"
cp "$source_file" "$work/$unit.sv"
cd "$work"
timeout "$limit" sby -f "$proof.sby" > sby.log 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "survivor proof $proof: no result within $limit s"
  exit 1
fi
# the task's own status file holds one word: PASS, FAIL, UNKNOWN or ERROR
result=$(cat "$proof/status" 2>/dev/null | awk '{print $1}')
basecase=$(grep -c "summary: engine_0 (smtbmc yices) returned pass for basecase" sby.log)
induction=$(grep -c "summary: engine_0 (smtbmc yices) returned pass for induction" sby.log)
if [ "$status" -eq 0 ] && [ "$result" = "PASS" ] && [ "$basecase" -eq 1 ] && [ "$induction" -eq 1 ]; then
  echo "survivor proof $proof: PASS (base case and induction, depth $(awk '$1 == "depth" {print $2}' "$proof.sby"); log $work/sby.log)"
  exit 0
fi
grep -E "Assert failed|summary|ERROR|DONE" sby.log | head -20
echo "survivor proof $proof: not proved (sby exit $status, status '${result:-none}')"
exit 1
