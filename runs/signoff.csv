name,figure,value
vdl2_demod,bench_frame_cycles,2172
vdl2_demod,cell_area_um2,1.38107e+06
vdl2_demod,core_area_um2,4.36567e+06
vdl2_demod,die_area_um2,4.45937e+06
vdl2_demod,excepted_endpoints,386
vdl2_demod,exceptions,15
vdl2_demod,hold_slack_ns,0.064895
vdl2_demod,max_delays_ns,12.995
vdl2_demod,period_ns,8.695
vdl2_demod,power_mw,40.4517
vdl2_demod,setup_slack_ns,0.403507
vdl2_demod,synth_cells,92713
vdl2_demod,timed_endpoints,74710
vdl2_demod,wire_length_um,4.27254e+06
vdl2_demod_eco,bench_frame_cycles,2172
vdl2_demod_eco,cell_area_um2,1.39899e+06
vdl2_demod_eco,core_area_um2,4.36567e+06
vdl2_demod_eco,die_area_um2,4.45937e+06
vdl2_demod_eco,eco_changed_pct,6.49105
vdl2_demod_eco,excepted_endpoints,386
vdl2_demod_eco,exceptions,15
vdl2_demod_eco,hold_slack_ns,0.082317
vdl2_demod_eco,max_delays_ns,12.995
vdl2_demod_eco,period_ns,8.695
vdl2_demod_eco,power_mw,41.496
vdl2_demod_eco,setup_slack_ns,0.26666
vdl2_demod_eco,synth_cells,72851
vdl2_demod_eco,timed_endpoints,74710
vdl2_demod_eco,wire_length_um,4.29128e+06
