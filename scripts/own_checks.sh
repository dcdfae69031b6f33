#!/bin/bash
# Runs the project's own sign-off scripts on the final database after the signoff command.
set -u
cd "$(dirname "$0")/.."

RESULT=${RESULT:-build/flow/results/ihp-sg13g2/vdl2_demod/base}
OUT=${OWN_OUT:-build/own_checks}
THREADS=${NUM_CORES:-4}
ODB=$RESULT/6_final.odb
rm -rf "$OUT"
mkdir -p "$OUT"

failed=0
summary=()

run_check() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  if [ $status -eq 0 ] && ! grep -q "^FAIL" "$OUT/$name.log"; then
    summary+=("$(printf 'PASS  %-28s %5d s' "$name" "$seconds")")
  else
    summary+=("$(printf 'FAIL  %-28s %5d s  %s' "$name" "$seconds" "$(grep -m1 '^FAIL' "$OUT/$name.log")")")
    failed=$((failed + 1))
  fi
}

openroad_check() {
  local name=$1 script=$2
  shift 2
  run_check "$name" env "$@" openroad -no_init -no_splash -exit -threads "$THREADS" "$script"
}

# SIMULATION
run_check scan_shift tests/scan/run.sh "$RESULT/6_final.v"
run_check four_state bash tests/xcheck/run.sh

# LAYOUT
openroad_check layout scripts/check_layout.tcl CHECK_ODB="$ODB"
for mode in func shift; do
  for corner in slow typ fast; do
    openroad_check "clocks_${mode}_$corner" scripts/check_clocks.tcl CHECK_ODB="$ODB" CHECK_MODE=$mode CHECK_CORNER=$corner
  done
done

# KIT UPDATE
run_check kit_update python3 scripts/kit_update.py "$OUT/kit_update"
for corner in slow fast; do
  openroad_check "update_timing_$corner" scripts/check_update_timing.tcl CHECK_ODB="$ODB" CHECK_CORNER=$corner KIT_DIR="$OUT/kit_update"
done

printf '%s\n' "${summary[@]}" | tee "$OUT/summary.txt"
echo "own checks: $(( ${#summary[@]} - failed )) passed, $failed failed" | tee -a "$OUT/summary.txt"
[ $failed -eq 0 ]
