#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/eng}/synth
LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SOURCE=${SOURCE:-rtl}
RTL="$SOURCE/bb_ctrl.v $SOURCE/sync_corr.v $SOURCE/dopp_est.v $SOURCE/demod_dp.v $SOURCE/chan_state.v rtl/clk_gate.v tests/engine/engine_top.v"
mkdir -p $BUILD

# MAP=area maps with the area script of the flow, as the block synthesis does.
MAPPING="-D 8000"
if [ "$MAP" = area ]; then
  MAPPING="-script $FLOW_HOME/scripts/abc_area.script -D 8695"
fi

yosys -q -l $BUILD/yosys.log -p "
  read_liberty -lib $LIB
  read_verilog -sv $RTL
  chformal -remove
  synth -flatten -booth -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v -top engine_top
  autoname
  dfflibmap -liberty $LIB
  abc $MAPPING -liberty $LIB
  opt_clean
  tee -q -o $BUILD/engine.stat stat -liberty $LIB
  write_verilog -noattr $BUILD/engine_raw.v
" > /dev/null
sed 's/wire signed /wire /' $BUILD/engine_raw.v > $BUILD/engine.v

LIB=$LIB NETLIST=$BUILD/engine.v openroad -no_init -exit tests/engine/sta.tcl > $BUILD/sta.log 2>&1 || { tail -20 $BUILD/sta.log; exit 1; }
grep -E "Chip area|cells$" $BUILD/engine.stat | tail -2
grep -E "^worst slack" $BUILD/sta.log
python3 tests/engine/slack.py $BUILD/sta.log
