#!/usr/bin/env bash
# k-induction proofs that stand behind the reasons given for surviving mutants
# (verification document, Mutation). Each proof is formal/PROOF.sv with its
# formal/PROOF.sby and runs on one RTL unit:
#   capture_gate_hold   snap_capture   the capture clock gate blocks only edges
#                                      that change nothing (mutant 9)
#   peak_rank_hold      peak_track     the write rank is 0 while not writing
#                                      (mutant 22)
# Usage: scripts/prove_survivor.sh PROOF [unit source]   (from any folder)
# Exit 0 only when the solver reports PASS for the base case and the induction
# step; a missing tool, file or status line, a failed or undecided proof, or a
# time-out exits 1.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
proof=${1:-}
case "$proof" in
  capture_gate_hold) unit=snap_capture ;;
  peak_rank_hold) unit=peak_track ;;
  *) echo "survivor proof: unknown proof '$proof' (capture_gate_hold, peak_rank_hold)"; exit 1 ;;
esac
source_file=${2:-$root/rtl/$unit.sv}
work=${SURVIVOR_PROOF_WORK:-$root/build/formal/$proof}
limit=${SURVIVOR_PROOF_SECONDS:-300}

for command in sby yosys yices-smt2 timeout; do
  command -v "$command" >/dev/null || { echo "survivor proof $proof: missing command $command"; exit 1; }
done
for file in "$source_file" "$root/formal/$proof.sv" "$root/formal/$proof.sby" "$root/formal/clock_gate_model.sv"; do
  [ -s "$file" ] || { echo "survivor proof $proof: missing file $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
cp "$source_file" "$work/$unit.sv"
cp "$root/formal/$proof.sv" "$root/formal/$proof.sby" "$root/formal/clock_gate_model.sv" "$work/"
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
