#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
BUILD=build/chan/synth
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p $BUILD

for unit in frame_seq pfb_filter pfb_fft; do
  yosys -q -l $BUILD/$unit.log -p "read_liberty -lib $LIB; read_verilog -sv rtl/$unit.v rtl/clk_gate.v; synth -flatten -top $unit; tee -q -o $BUILD/$unit.stat stat" > /dev/null
  cells=$(grep -E "^ +[0-9]+ +cells$" $BUILD/$unit.stat | tail -1 | awk '{print $1}')
  flops=$(grep -E "^ +[0-9]+ +[$]_[A-Z]*DFF[A-Z0-9]*_[A-Z0-9_]*$" $BUILD/$unit.stat | awk '{total += $1} END {print total}')
  gates=$(grep -E "^ +[0-9]+ +sg13g2_slgcp_1$" $BUILD/$unit.stat | tail -1 | awk '{print $1}')
  echo "$unit cells $cells flops $flops clock_gates $gates"
done
