#!/usr/bin/env bash
# k-induction proof that the capture clock gate blocks only edges on which
# snap_capture changes nothing (formal/capture_gate_hold.sv). It stands behind
# the reason given for the surviving mutant of the gate's test enable.
# Usage: scripts/prove_capture_gate.sh [capture unit source]   (from any folder)
# Exit 0 only when the solver reports PASS for every property; a missing tool,
# file or status line, a failed or undecided proof, or a time-out exits 1.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source_file=${1:-$root/rtl/snap_capture.sv}
work=${CAPTURE_PROOF_WORK:-$root/build/formal/capture_gate}
limit=${CAPTURE_PROOF_SECONDS:-300}

for command in sby yosys yices-smt2 timeout; do
  command -v "$command" >/dev/null || { echo "capture gate proof: missing command $command"; exit 1; }
done
for file in "$source_file" "$root/formal/capture_gate_hold.sv" "$root/formal/capture_gate_hold.sby"; do
  [ -s "$file" ] || { echo "capture gate proof: missing file $file"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"
cp "$source_file" "$work/snap_capture.sv"
cp "$root/formal/capture_gate_hold.sv" "$root/formal/capture_gate_hold.sby" "$work/"
cd "$work"
timeout "$limit" sby -f capture_gate_hold.sby > sby.log 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "capture gate proof: no result within $limit s"
  exit 1
fi
# the task's own status file holds one word: PASS, FAIL, UNKNOWN or ERROR
result=$(cat capture_gate_hold/status 2>/dev/null | awk '{print $1}')
basecase=$(grep -c "summary: engine_0 (smtbmc yices) returned pass for basecase" sby.log)
induction=$(grep -c "summary: engine_0 (smtbmc yices) returned pass for induction" sby.log)
if [ "$status" -eq 0 ] && [ "$result" = "PASS" ] && [ "$basecase" -eq 1 ] && [ "$induction" -eq 1 ]; then
  echo "capture gate proof: PASS (base case and induction, depth 4; log $work/sby.log)"
  exit 0
fi
grep -E "Assert failed|summary|ERROR|DONE" sby.log | head -20
echo "capture gate proof: not proved (sby exit $status, status '${result:-none}')"
exit 1
