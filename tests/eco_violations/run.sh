#!/bin/bash
# The ECO's violation count on the ECO's step-1 inputs (make eco first).
set -u
cd "$(dirname "$0")/../.."
RESULTS=build/flow/results/ihp-sg13g2/vdl2_demod/eco
for file in $RESULTS/eco_0_frozen.odb $RESULTS/eco_frozen_slow.spef $RESULTS/eco_frozen_fast.spef build/flow/kit_update/setRC.tcl; do
  [ -f "$file" ] || { echo "FAIL no $file; run make eco first"; exit 1; }
done
log=build/flow/eco_violations_test.log
ECO_TCL=$PWD/flow/eco.tcl make --no-print-directory -f Makefile eco-violations-run > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|eco_violations|with -violators)' "$log"
grep -q '^eco_violations test: 0 failed' "$log" && [ $status -eq 0 ]
