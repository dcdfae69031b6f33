#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

[ $# -eq 1 ] || fail "usage: tests/scan/run.sh NETLIST"
NETLIST=$1
[ -f "$NETLIST" ] || fail "$NETLIST not found"
for tool in yosys verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
LIBERTY=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD_DIR=${BUILD_DIR:-build/scan/$(basename "$NETLIST" .v)}
case "$BUILD_DIR" in build/flow*) fail "BUILD_DIR must not be under build/flow" ;; esac
mkdir -p "$BUILD_DIR"
rm -rf "$BUILD_DIR/obj"
rm -f "$BUILD_DIR"/*.log "$BUILD_DIR/chains.json" "$BUILD_DIR/cells.v"
start=$(date +%s)

# CELL MODELS
# Yosys writes the standard cells from the Liberty. It cannot model the clock
# gates, which have no function there, so sg13g2_slgcp_1 comes from this folder.
yosys -q -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $BUILD_DIR/cells.v" \
  > "$BUILD_DIR/cells.log" 2>&1 || { cat "$BUILD_DIR/cells.log"; fail "cell models not written"; }
MACROS=""
for macro in $(grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$NETLIST" | sort -u); do
  [ -f "$SRAM/$macro.v" ] || fail "no model for $macro"
  MACROS="$MACROS $SRAM/$macro.v"
done
[ -n "$MACROS" ] && MACROS="$MACROS $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# NETLIST TRACE
python3 tests/scan/chains.py "$NETLIST" "$BUILD_DIR/chains.json" || fail "netlist trace failed"

# The pattern runs for three mean chain lengths, so that every chain shifts
# out more compared bits than it holds.
CYCLES=$(python3 -c 'import json, sys; print(3 * (json.load(open(sys.argv[1]))["scan_flops"] + 7) // 8 + 64)' "$BUILD_DIR/chains.json")

# SIMULATION
timeout 1800 verilator --binary --timing -j 4 -O1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module scan_tb --Mdir "$BUILD_DIR/obj" \
  tests/scan/scan_tb.sv tests/scan/sg13g2_slgcp_1.v "$BUILD_DIR/cells.v" $MACROS "$NETLIST" \
  > "$BUILD_DIR/build.log" 2>&1 || { tail -30 "$BUILD_DIR/build.log"; fail "verilator build failed"; }
timeout 600 "$BUILD_DIR/obj/Vscan_tb" +cycles=$CYCLES +log="$BUILD_DIR/shift.log" \
  > "$BUILD_DIR/run.log" 2>&1 || { tail -30 "$BUILD_DIR/run.log"; fail "simulation did not finish"; }
grep -q "^SHIFT DONE $CYCLES cycles" "$BUILD_DIR/run.log" || { cat "$BUILD_DIR/run.log"; fail "simulation did not finish"; }

# CHECK
python3 tests/scan/compare.py "$BUILD_DIR/chains.json" "$BUILD_DIR/shift.log" $CYCLES
status=$?
echo "run time $(( $(date +%s) - start )) s, $CYCLES shift cycles, netlist $NETLIST"
exit $status
