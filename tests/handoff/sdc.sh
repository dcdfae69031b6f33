#!/bin/bash
# Bad-input test of scripts/check_handoff_sdc.tcl on the views that
# 'make handoff' left: the hand-off func SDC passes, and it fails once it
# sources the sign-off helper again, or names a reference pin that the
# netlist lacks.
set -u
cd "$(dirname "$0")/../.."

handoff=${HANDOFF:-build/flow/handoff}
lib_dir=${HANDOFF_LIB_DIR:-build/flow/kit_update/lib}
out=${HANDOFF_TEST_OUT:-$handoff/test_sdc}
rm -rf "$out"
mkdir -p "$out"

sdc=$handoff/vdl2_demod_func.sdc
netlist=$handoff/vdl2_demod.v
for file in "$sdc" "$netlist" "$lib_dir"; do
  if [ ! -e "$file" ]; then
    echo "FAIL no $file"
    exit 1
  fi
done

# BAD SDCS
{ echo "source /opt/signoff/sdc.tcl"; cat "$sdc"; } > "$out/helper.sdc"
sed -E '0,/-reference_pin \[get_pins \{[^}]*\}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' "$sdc" > "$out/pin.sdc"
if cmp -s "$sdc" "$out/pin.sdc"; then
  echo "FAIL no reference pin to change in $sdc"
  exit 1
fi

failed=0
expect() {
  local name=$1 wanted=$2 pattern=$3 file=$4
  local status=0
  CHECK_SDC=$file CHECK_NETLIST=$netlist CHECK_LIB_DIR=$lib_dir \
    sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl > "$out/$name.log" 2>&1 || status=$?
  if [ "$wanted" = pass ] && grep -q "^PASS check_handoff_sdc" "$out/$name.log"; then
    echo "PASS $name: the check passes"
  elif [ "$wanted" = fail ] && ! grep -q "^PASS check_handoff_sdc" "$out/$name.log" && grep -q "$pattern" "$out/$name.log"; then
    echo "PASS $name: the check fails ($(grep -m1 "$pattern" "$out/$name.log" | sed 's/^ *//'))"
  else
    echo "FAIL $name: expected the check to $wanted, exit $status, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

expect helper fail "^FAIL check_handoff_sdc" "$out/helper.sdc"
expect pin fail "^FAIL check_handoff_sdc" "$out/pin.sdc"
expect good pass "" "$sdc"

echo "handoff SDC test: $failed failed"
[ $failed -eq 0 ]
