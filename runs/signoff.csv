name,figure,value
vdl2_demod,bench_frame_cycles,2172
vdl2_demod,cell_area_um2,1.36967e+06
vdl2_demod,core_area_um2,4.36567e+06
vdl2_demod,die_area_um2,4.45937e+06
vdl2_demod,excepted_endpoints,386
vdl2_demod,exceptions,15
vdl2_demod,hold_slack_ns,0.057723
vdl2_demod,max_delays_ns,12.995
vdl2_demod,period_ns,8.695
vdl2_demod,power_mw,40.2753
vdl2_demod,setup_slack_ns,0.412155
vdl2_demod,synth_cells,92713
vdl2_demod,timed_endpoints,74710
vdl2_demod,wire_length_um,4.25187e+06
vdl2_demod_eco,bench_frame_cycles,2172
vdl2_demod_eco,cell_area_um2,1.38768e+06
vdl2_demod_eco,core_area_um2,4.36567e+06
vdl2_demod_eco,die_area_um2,4.45937e+06
vdl2_demod_eco,eco_changed_pct,6.67629
vdl2_demod_eco,excepted_endpoints,386
vdl2_demod_eco,exceptions,15
vdl2_demod_eco,hold_slack_ns,0.083585
vdl2_demod_eco,max_delays_ns,12.995
vdl2_demod_eco,period_ns,8.695
vdl2_demod_eco,power_mw,41.3096
vdl2_demod_eco,setup_slack_ns,0.248037
vdl2_demod_eco,synth_cells,72620
vdl2_demod_eco,timed_endpoints,74710
vdl2_demod_eco,wire_length_um,4.27001e+06
