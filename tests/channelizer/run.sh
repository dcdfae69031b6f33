#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
BUILD=build/chan
RTL=${RTL:-rtl}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

python3 tests/channelizer/gen_vectors.py $BUILD/vectors "$@"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_channelizer --Mdir $BUILD/obj \
  tests/channelizer/tb_channelizer.sv \
  $RTL/frame_seq.v $RTL/pfb_filter.v $RTL/pfb_fft.v \
  rtl/sram_512x32.v rtl/sram_512x16.v rtl/sram_64x64.v rtl/clk_gate.v \
  tests/channelizer/sg13g2_slgcp_1.v \
  $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $BUILD/build.log 2>&1 || { tail -30 $BUILD/build.log; exit 1; }

$BUILD/obj/Vtb_channelizer | tee $BUILD/run.log
if ! grep -q "^BENCH PASS$" $BUILD/run.log || grep -q "BENCH FAIL" $BUILD/run.log; then
  echo "Verilator run failed"
  exit 1
fi

# FOUR-STATE RUN
# Icarus starts every register without a reset at x.
iverilog -g2012 -DFUNCTIONAL -o $BUILD/four_state.vvp -s tb_channelizer \
  tests/channelizer/tb_channelizer.sv \
  $RTL/frame_seq.v $RTL/pfb_filter.v $RTL/pfb_fft.v \
  rtl/sram_512x32.v rtl/sram_512x16.v rtl/sram_64x64.v rtl/clk_gate.v \
  tests/channelizer/sg13g2_slgcp_1.v \
  $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $BUILD/four_state_build.log 2>&1 || { tail -30 $BUILD/four_state_build.log; exit 1; }
vvp -n $BUILD/four_state.vvp > $BUILD/four_state.log
tail -3 $BUILD/four_state.log
if ! grep -q "^BENCH PASS$" $BUILD/four_state.log || grep -q "BENCH FAIL" $BUILD/four_state.log; then
  echo "four-state run failed"
  exit 1
fi
