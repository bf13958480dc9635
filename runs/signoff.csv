name,figure,value
donegal_rsr,bench_cycles,46175
donegal_rsr,bench_lost_samples,0
donegal_rsr,bench_samples_per_kcycle,1000
donegal_rsr,bench_window_end_ns,395648
donegal_rsr,bench_window_start_ns,149888
donegal_rsr,cell_area_um2,1.09251e+06
donegal_rsr,core_area_um2,3.85596e+06
donegal_rsr,die_area_um2,7.46328e+06
donegal_rsr,excepted_endpoints,156
donegal_rsr,exceptions,13
donegal_rsr,hold_slack_ns,0.078832
donegal_rsr,max_delays_ns,30
donegal_rsr,period_ns,10
donegal_rsr,power_mw,89.6521
donegal_rsr,setup_slack_ns,0.16568
donegal_rsr,synth_cells,46516
donegal_rsr,timed_endpoints,40484
donegal_rsr,wire_length_um,3.84505e+06
donegal_rsr_metal1,bench_cycles,46175
donegal_rsr_metal1,bench_lost_samples,0
donegal_rsr_metal1,bench_samples_per_kcycle,1000
donegal_rsr_metal1,bench_window_end_ns,395648
donegal_rsr_metal1,bench_window_start_ns,149888
donegal_rsr_metal1,cell_area_um2,1.07558e+06
donegal_rsr_metal1,core_area_um2,3.85596e+06
donegal_rsr_metal1,die_area_um2,7.46328e+06
donegal_rsr_metal1,excepted_endpoints,156
donegal_rsr_metal1,exceptions,13
donegal_rsr_metal1,hold_slack_ns,0.069264
donegal_rsr_metal1,max_delays_ns,30
donegal_rsr_metal1,period_ns,10
donegal_rsr_metal1,power_mw,89.4368
donegal_rsr_metal1,setup_slack_ns,0.333833
donegal_rsr_metal1,synth_cells,44585
donegal_rsr_metal1,timed_endpoints,40169
donegal_rsr_metal1,wire_length_um,3.86466e+06
