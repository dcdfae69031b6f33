#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

FROZEN=${FROZEN:-build/flow/results/ihp-sg13g2/vdl2_demod/base/6_final.odb}
TEST_DIR=${TEST_DIR:-build/tests/eco_count}
THREADS=${NUM_CORES:-2}
rm -rf "$TEST_DIR"
mkdir -p "$TEST_DIR"

failed=0

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

count() {
  local name=$1 eco=$2
  shift 2
  openroad -python -no_init -no_splash -threads "$THREADS" scripts/eco_count.py \
    --frozen "$FROZEN" --eco "$eco" --kit "$TEST_DIR/kit" "$@" > "$TEST_DIR/$name.log" 2>&1
}

# Wants the count to fail, with a FAIL line that contains the words.
expect_failure() {
  local name=$1 words=$2
  if [ $3 -ne 0 ] && grep -q "^FAIL .*$words" "$TEST_DIR/$name.log"; then
    verdict 0 "$name: $(grep -m1 "^FAIL .*$words" "$TEST_DIR/$name.log" | cut -c1-160)"
  else
    verdict 1 "$name: exit $3, no FAIL line with '$words' (see $TEST_DIR/$name.log)"
  fi
}

damage() {
  local kind=$1
  DAMAGE_IN=$FROZEN DAMAGE_OUT=$TEST_DIR/$kind.odb DAMAGE_KIND=$kind DAMAGE_KIT=$TEST_DIR/kit \
    openroad -no_init -no_splash -exit -threads "$THREADS" tests/eco_count/damage.tcl > "$TEST_DIR/damage_$kind.log" 2>&1
  verdict $? "$kind copy written: $(grep -m1 -E '^(moved|resized|removed|FAIL)' "$TEST_DIR/damage_$kind.log")"
}

[ -f "$FROZEN" ] || { echo "FAIL no frozen database $FROZEN"; exit 1; }
python3 scripts/kit_update.py "$TEST_DIR/kit" > "$TEST_DIR/kit.log" 2>&1
verdict $? "kit_update: $(tail -1 "$TEST_DIR/kit.log")"

# THE FROZEN DATABASE AGAINST ITSELF
# It still holds the banned cells, which are only reported here.
count self "$FROZEN" --banned report
status=$?
verdict $(( status != 0 )) "self: exit $status, $(grep -m1 '^REPORT' "$TEST_DIR/self.log")"
count self_judged "$FROZEN"
expect_failure self_judged "banned instances" $?

# DAMAGED COPIES
damage macro
count macro "$TEST_DIR/macro.odb" --banned report
expect_failure macro "macros: 7 in the frozen database, 1 moved" $?

damage pin
count pin "$TEST_DIR/pin.odb" --banned report
expect_failure pin "pins: .* 1 with another" $?

damage pin_swap
count pin_swap "$TEST_DIR/pin_swap.odb" --banned report
expect_failure pin_swap "pin order: .* 3 out of order" $?

# 9,000 resizes, 50 changes of function, 20 removals and 30 additions are
# 9,150 changes, over 12% of the 75,000 or so instances.
damage changes
count changes "$TEST_DIR/changes.odb" --banned report
expect_failure changes "9150 changes" $?
figures=$(grep -E '^(added|removed|resized) ' "$TEST_DIR/changes.log" | awk '{ printf "%s %s ", $1, $2 }')
[ "$figures" = "added 80 removed 70 resized 9000 " ]
verdict $? "changes: $figures(expected added 80 removed 70 resized 9000)"

# Without its banned instances, the frozen database passes with each of them
# counted as removed.
damage unbanned
count unbanned "$TEST_DIR/unbanned.odb"
status=$?
verdict $(( status != 0 )) "unbanned: exit $status, $(grep -E '^(removed|PASS [0-9]+ banned)' "$TEST_DIR/unbanned.log" | paste -sd' ')"

echo "eco_count tests: $failed failed"
[ $failed -eq 0 ]
