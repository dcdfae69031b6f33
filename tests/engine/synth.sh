#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/eng}/synth
LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RTL="rtl/bb_ctrl.v rtl/sync_corr.v rtl/dopp_est.v rtl/demod_dp.v rtl/chan_state.v rtl/clk_gate.v tests/engine/engine_top.v"
mkdir -p $BUILD

yosys -q -l $BUILD/yosys.log -p "
  read_liberty -lib $LIB
  read_verilog -sv $RTL
  chformal -remove
  synth -flatten -top engine_top
  autoname
  dfflibmap -liberty $LIB
  abc -D 8000 -liberty $LIB
  opt_clean
  tee -q -o $BUILD/engine.stat stat -liberty $LIB
  write_verilog -noattr $BUILD/engine_raw.v
" > /dev/null
sed 's/wire signed /wire /' $BUILD/engine_raw.v > $BUILD/engine.v

LIB=$LIB NETLIST=$BUILD/engine.v openroad -no_init -exit tests/engine/sta.tcl > $BUILD/sta.log 2>&1 || { tail -20 $BUILD/sta.log; exit 1; }
grep -E "Chip area|cells$" $BUILD/engine.stat | tail -2
grep -E "^worst slack" $BUILD/sta.log
python3 tests/engine/slack.py $BUILD/sta.log
