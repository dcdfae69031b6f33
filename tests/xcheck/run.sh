#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

BUILD_DIR=${BUILD_DIR:-build/inf/xcheck}
STUB_DIR=${STUB_DIR:-}
mkdir -p "$BUILD_DIR"

LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$LIB/sg13g2_sram/verilog
CELLS="$LIB/sg13g2_stdcell/verilog/sg13g2_udp.v $LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
MACROS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v
        $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v"

command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog not found"; exit 1; }
command -v vvp >/dev/null || { echo "XCHECK FAIL: vvp not found"; exit 1; }

# DESIGN FILES
# A file of design.json that does not exist fails the check. STUB_DIR may
# name a folder with stand-ins, and every use of one is reported.
FILES=""
MISSING=0
STUBBED=0
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  if [ -f "$file" ]; then
    FILES="$FILES $file"
  elif [ -n "$STUB_DIR" ] && [ -f "$STUB_DIR/$(basename "$file")" ]; then
    echo "XCHECK NOTE: $file replaced by $STUB_DIR/$(basename "$file")"
    FILES="$FILES $STUB_DIR/$(basename "$file")"
    STUBBED=$((STUBBED + 1))
  else
    echo "XCHECK NOTE: $file does not exist"
    MISSING=$((MISSING + 1))
  fi
done

iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$BUILD_DIR/xcheck.vvp" \
  -I"$SRAM" $CELLS $MACROS $FILES tests/xcheck/xcheck_tb.v \
  > "$BUILD_DIR/compile.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$BUILD_DIR/compile.log"
  echo "XCHECK FAIL: compile failed"
  exit 1
fi

status=0

# CLEAN RUN
vvp -n "$BUILD_DIR/xcheck.vvp" +bad=none > "$BUILD_DIR/clean.log" 2>&1
grep -v "^VCD" "$BUILD_DIR/clean.log"
if ! grep -q "^XCHECK PASS" "$BUILD_DIR/clean.log"; then
  echo "XCHECK FAIL: clean run did not pass"
  status=1
fi

# BAD INPUTS
# Each of these must make the check fail, or the check proves nothing.
for bad in reset cap; do
  vvp -n "$BUILD_DIR/xcheck.vvp" +bad=$bad +cycles=3000 > "$BUILD_DIR/bad_$bad.log" 2>&1
  if grep -q "^XCHECK FAIL" "$BUILD_DIR/bad_$bad.log"; then
    echo "bad input $bad: failed as it must"
  else
    echo "XCHECK FAIL: bad input $bad was not caught"
    status=1
  fi
done

if [ $MISSING -ne 0 ] || [ $STUBBED -ne 0 ]; then
  echo "XCHECK FAIL: design incomplete ($MISSING files missing, $STUBBED stubbed)"
  status=1
fi

[ $status -eq 0 ] && echo "XCHECK OK"
exit $status
