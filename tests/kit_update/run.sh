#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PLATFORM=$FLOW_HOME/platforms/ihp-sg13g2
TEST_DIR=${TEST_DIR:-build/tests/kit_update}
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

# Runs the script on one case and wants a non-zero exit and a FAIL line that
# contains the expected words.
expect_failure() {
  local name=$1 words=$2
  shift 2
  python3 scripts/kit_update.py "$TEST_DIR/$name/out" "$@" > "$TEST_DIR/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL .*$words" "$TEST_DIR/$name.log"; then
    verdict 0 "$name: $(grep -m1 "^FAIL .*$words" "$TEST_DIR/$name.log")"
  else
    verdict 1 "$name: exit $status, no FAIL line with '$words' (see $TEST_DIR/$name.log)"
  fi
}

# A Liberty folder with the kit's three corners, of which one is replaced.
liberty_case() {
  local name=$1
  mkdir -p "$TEST_DIR/$name/lib"
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    ln -s "$PLATFORM/lib/sg13g2_stdcell_$corner.lib" "$TEST_DIR/$name/lib/"
  done
  rm "$TEST_DIR/$name/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  echo "$TEST_DIR/$name/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
}

SLOW=$PLATFORM/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# THE KIT
python3 scripts/kit_update.py "$TEST_DIR/kit" > "$TEST_DIR/kit.log" 2>&1
status=$?
verdict $(( status != 0 )) "kit: exit $status, $(tail -1 "$TEST_DIR/kit.log")"

# BROKEN LIBERTY
# The closing brace of the first cell's first pin is dropped.
target=$(liberty_case unbalanced_cell)
awk '/^  cell \(/ { cell++ } cell == 1 && /^    }$/ && !done { done = 1; next } { print }' "$SLOW" > "$target"
expect_failure unbalanced_cell "cannot read the cells" --liberty-dir "$TEST_DIR/unbalanced_cell/lib"

target=$(liberty_case unreadable_name)
sed '0,/cell (sg13g2_a21o_1)/s//cell ("sg13g2_a21o-1")/' "$SLOW" > "$target"
expect_failure unreadable_name "cannot read the cells" --liberty-dir "$TEST_DIR/unreadable_name/lib"

# A Liberty that still holds a banned cell, judged as if written.
python3 - "$SLOW" > "$TEST_DIR/banned_left.log" 2>&1 <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
import kit_update
source = sys.argv[1]
for problem in kit_update.check_written(source, source, kit_update.find_banned(source)):
    print("FAIL " + problem)
PYTHON
grep -q "^FAIL banned cells left in .*sg13g2_nand4_1" "$TEST_DIR/banned_left.log"
verdict $? "banned_left: $(grep -m1 '^FAIL' "$TEST_DIR/banned_left.log" | cut -c1-120)"

# BROKEN RC VIEWS
mkdir -p "$TEST_DIR/no_capacitance"
sed '/-layer Metal3 /s/ -capacitance [^ ]*//' "$PLATFORM/setRC.tcl" > "$TEST_DIR/no_capacitance/setRC.tcl"
expect_failure no_capacitance "no -capacitance on line" --set-rc "$TEST_DIR/no_capacitance/setRC.tcl"

mkdir -p "$TEST_DIR/bad_capacitance"
sed '/-layer Metal4 /s/-capacitance \([^ ]*\)/-capacitance \1x/' "$PLATFORM/setRC.tcl" > "$TEST_DIR/bad_capacitance/setRC.tcl"
expect_failure bad_capacitance "cannot scale" --set-rc "$TEST_DIR/bad_capacitance/setRC.tcl"

# The first row of the first DIST table of Metal2 loses its resistance.
mkdir -p "$TEST_DIR/short_row"
awk '/^Metal 2 OVER/ { metal2 = 1 } metal2 && seen == 1 && !done { NF = 3; done = 1 } $1 == "DIST" && metal2 { seen = 1 } { print }' \
  "$PLATFORM/rcx_patterns.rules" > "$TEST_DIR/short_row/rcx_patterns.rules"
expect_failure short_row "expected four numbers" --rcx-rules "$TEST_DIR/short_row/rcx_patterns.rules"

# The first row of the first DIST table of Metal6 gets a word for its
# fringe. Only the slow and fast corners' rules scale Metal6.
mkdir -p "$TEST_DIR/bad_top_row"
awk '/^Metal 6 OVER/ { top = 1 } top && seen == 1 && !done { $3 = "x"; done = 1 } $1 == "DIST" && top { seen = 1 } { print }' \
  "$PLATFORM/rcx_patterns.rules" > "$TEST_DIR/bad_top_row/rcx_patterns.rules"
expect_failure bad_top_row "cannot scale" --rcx-rules "$TEST_DIR/bad_top_row/rcx_patterns.rules"

echo "kit_update tests: $failed failed"
[ $failed -eq 0 ]
