#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/eng}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRAMES=${FRAMES:-700}

python3 tests/engine/gen_engine.py $BUILD/case --frames $FRAMES

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module engine_tb --Mdir $BUILD/obj \
  tests/engine/engine_tb.sv \
  rtl/bb_ctrl.v rtl/sync_corr.v rtl/dopp_est.v rtl/demod_dp.v rtl/chan_state.v \
  rtl/sram_512x64.v rtl/clk_gate.v tests/engine/sg13g2_slgcp_1.v \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $BUILD/build.log 2>&1 || { tail -30 $BUILD/build.log; exit 1; }

status=0
for gap in 2300 0; do
  $BUILD/obj/Vengine_tb +case=$BUILD/case +frames=$FRAMES +gap=$gap > $BUILD/run_$gap.log 2>&1 || true
  tail -2 $BUILD/run_$gap.log
  printf "gap %s: " $gap
  python3 tests/engine/compare.py $BUILD/case/expected.hex $BUILD/case/words_rtl.hex $BUILD/run_$gap.log || status=1
done
exit $status
