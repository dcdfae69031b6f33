name,figure,value
vdl2_demod,bench_frame_cycles,2172
vdl2_demod,cell_area_um2,1.43287e+06
vdl2_demod,core_area_um2,4.28014e+06
vdl2_demod,die_area_um2,4.3729e+06
vdl2_demod,excepted_endpoints,386
vdl2_demod,exceptions,16
vdl2_demod,hold_slack_ns,-0.012044
vdl2_demod,max_delays_ns,12.995
vdl2_demod,period_ns,8.695
vdl2_demod,power_mw,47.1697
vdl2_demod,setup_slack_ns,-1.14282
vdl2_demod,synth_cells,92192
vdl2_demod,timed_endpoints,61054
vdl2_demod,wire_length_um,4.38748e+06
