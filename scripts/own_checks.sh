#!/bin/bash
set -u
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/ihp-sg13g2/vdl2_demod
FROZEN_ODB=${FROZEN_ODB:-$RESULTS/base/6_final.odb}
DATABASE=${OWN_DATABASE:-frozen}
case $DATABASE in
  frozen)
    RESULT=${RESULT:-$RESULTS/base}
    OUT=${OWN_OUT:-build/own_checks}
    ;;
  eco)
    RESULT=${RESULT:-$RESULTS/eco}
    OUT=${OWN_OUT:-build/own_checks_eco}
    ;;
  *)
    echo "FAIL own checks: OWN_DATABASE is $DATABASE, neither frozen nor eco"
    exit 1
    ;;
esac
THREADS=${NUM_CORES:-4}
ODB=$RESULT/6_final.odb
rm -rf "$OUT"
mkdir -p "$OUT"

failed=0
reported=0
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
    local reason=$(grep -m1 '^FAIL' "$OUT/$name.log" || echo "exit $status: $(tail -n 1 "$OUT/$name.log")")
    summary+=("$(printf 'FAIL  %-28s %5d s  %s' "$name" "$seconds" "$reason")")
    failed=$((failed + 1))
  fi
}

# The script's verdicts stand as figures only. It fails if it stops before
# the line that ends its run.
report_check() {
  local name=$1 last_line=$2
  shift 2
  local start=$(date +%s)
  "$@" > "$OUT/$name.log" 2>&1
  local seconds=$(( $(date +%s) - start ))
  if grep -q "$last_line" "$OUT/$name.log"; then
    local figures=$(grep -E '^(PASS|FAIL) ' "$OUT/$name.log" | cut -d' ' -f2- | paste -sd';' | sed 's/;/; /g')
    summary+=("$(printf 'REPORT %-27s %5d s  %s' "$name" "$seconds" "$figures")")
    reported=$((reported + 1))
  else
    summary+=("$(printf 'FAIL  %-28s %5d s  %s' "$name" "$seconds" "no '$last_line' line, so the run did not finish")")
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

# SRAM DIODES
openroad_check macro_diodes scripts/check_macro_diodes.tcl CHECK_ODB="$ODB"

# STRICT ANTENNA CHECK
# The kit's antenna deck with a diode or driver counted only from the metal
# layer that joins it (scripts/antenna_strict.py), on the GDS with the
# SRAMs' own layout.
run_check antenna_strict python3 scripts/antenna_strict.py --gds "$RESULT/6_final.gds" --top vdl2_demod \
  --out "$OUT/antenna_strict" --odb "$ODB" --threads "$THREADS"

# SPARE CELLS
# Figures of the spare clusters and the metal revision. On the ECO database
# the spares' names, masters, places and orientations must equal the frozen
# database's.
openroad_check spares scripts/check_spares.tcl CHECK_ODB="$ODB" SPARE_LIST="$OUT/spares.txt"
if [ "$DATABASE" = eco ]; then
  compare_spares() {
    env CHECK_ODB="$FROZEN_ODB" SPARE_LIST="$OUT/spares_frozen.txt" \
      openroad -no_init -no_splash -exit -threads "$THREADS" scripts/check_spares.tcl > "$OUT/spares_frozen.log" 2>&1
    [ -s "$OUT/spares.txt" ] && [ -s "$OUT/spares_frozen.txt" ] || { echo "FAIL spare lists missing"; return 1; }
    if diff "$OUT/spares_frozen.txt" "$OUT/spares.txt"; then
      echo "PASS $(wc -l < "$OUT/spares.txt") spare and revision cells equal in the frozen and the ECO database"
    else
      echo "FAIL spare or revision cells differ between the frozen and the ECO database"
      return 1
    fi
  }
  run_check spares_unchanged compare_spares
fi

# ABSTRACT
# The chip holds release 1.2's abstract, so the hand-off LEF (made from the
# ECO database by make handoff) keeps its outline and pins.
if [ "$DATABASE" = eco ]; then
  run_check abstract python3 scripts/abstract_pins.py compare build/flow/handoff/vdl2_demod.lef tests/abstract/release_1_2.pins
fi

# KIT UPDATE
# The frozen database was built with the full library, so its timing on the
# updated RC and its banned instances are reported. The ECO database must
# pass them.
run_check kit_update python3 scripts/kit_update.py "$OUT/kit_update"
for corner in slow fast; do
  if [ "$DATABASE" = eco ]; then
    openroad_check "update_timing_$corner" scripts/check_update_timing.tcl CHECK_ODB="$ODB" CHECK_CORNER=$corner KIT_DIR="$OUT/kit_update"
  else
    report_check "update_timing_$corner" "^check_update_timing: [0-9]* failed" \
      env CHECK_ODB="$ODB" CHECK_CORNER=$corner KIT_DIR="$OUT/kit_update" openroad -no_init -no_splash -exit -threads "$THREADS" scripts/check_update_timing.tcl
  fi
done
if [ "$DATABASE" = eco ]; then
  run_check eco_count openroad -python -no_init -no_splash -threads "$THREADS" scripts/eco_count.py \
    --frozen "$FROZEN_ODB" --eco "$ODB" --kit "$OUT/kit_update"
fi

printf '%s\n' "${summary[@]}" | tee "$OUT/summary.txt"
echo "own checks on the $DATABASE database: $(( ${#summary[@]} - failed - reported )) passed, $failed failed, $reported reported" | tee -a "$OUT/summary.txt"
[ $failed -eq 0 ]
