#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

handoff=${HANDOFF:-build/flow/handoff}
odb=${HANDOFF_ODB:-build/flow/results/ihp-sg13g2/vdl2_demod/eco/6_final.odb}
lib_dir=${HANDOFF_LIB_DIR:-build/flow/kit_update/lib}
rules=${HANDOFF_RULES:-build/flow/kit_update/rcx_patterns.rules}
corner=${HANDOFF_CORNER:-slow}
threads=${NUM_CORES:-2}
out=${HANDOFF_TEST_OUT:-$handoff/test}
rm -rf "$out"
mkdir -p "$out"

model=$handoff/vdl2_demod_$corner.lib
other=$handoff/vdl2_demod_typ.lib
if [ "$corner" = typ ]; then
  other=$handoff/vdl2_demod_slow.lib
fi
for file in "$model" "$other" "$handoff/vdl2_demod_model.sdc" "$odb" "$lib_dir" "$rules"; do
  if [ ! -e "$file" ]; then
    echo "FAIL no $file"
    exit 1
  fi
done

# BAD MODELS
# One setup arc of sym_ready 20 ps later, and the model of another corner.
awk '
  /pin\("sym_ready"\)/ { port = 1 }
  port && /timing_type : setup_rising/ { setup = 1 }
  setup && /values\("/ && !done {
    match($0, /"[^"]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 0.020
    $0 = substr($0, 1, RSTART) sprintf("%.5f", value) substr($0, RSTART + RLENGTH - 1)
    done = 1
  }
  { print }
  END { if (!done) exit 1 }
' "$model" > "$out/edited.lib" || { echo "FAIL no setup arc of sym_ready in $model"; exit 1; }
if cmp -s "$model" "$out/edited.lib"; then
  echo "FAIL the edited model equals $model"
  exit 1
fi

run_check() {
  local name=$1 library=$2
  CHECK_ODB=$odb CHECK_CORNER=$corner CHECK_MODEL=$library CHECK_SDC=$handoff/vdl2_demod_model.sdc \
    CHECK_LIB_DIR=$lib_dir CHECK_RULES=$rules \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/check_handoff.tcl > "$out/$name.log" 2>&1
}

failed=0
expect() {
  local name=$1 wanted=$2 pattern=$3
  local status=0
  run_check "$name" "$4" || status=$?
  if [ "$wanted" = pass ] && [ $status -eq 0 ] && ! grep -q "^FAIL" "$out/$name.log"; then
    echo "PASS $name: the check passes"
  elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -q "$pattern" "$out/$name.log"; then
    echo "PASS $name: the check fails ($(grep -m1 "$pattern" "$out/$name.log" | sed 's/^ *//'))"
  else
    echo "FAIL $name: expected the check to $wanted, exit $status, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

expect edited fail "sym_ready setup_rising rise core_clk: model" "$out/edited.lib"
expect corner fail "^FAIL cap_in_" "$other"
expect good pass "" "$model"

echo "handoff test: $failed failed"
[ $failed -eq 0 ]
