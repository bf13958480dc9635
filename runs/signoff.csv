name,figure,value
donegal_rsr,bench_cycles,46175
donegal_rsr,bench_lost_samples,0
donegal_rsr,bench_samples_per_kcycle,1000
donegal_rsr,bench_window_end_ns,395648
donegal_rsr,bench_window_start_ns,149888
donegal_rsr,cell_area_um2,1.06011e+06
donegal_rsr,core_area_um2,3.85596e+06
donegal_rsr,die_area_um2,7.46328e+06
donegal_rsr,excepted_endpoints,160
donegal_rsr,exceptions,13
donegal_rsr,hold_slack_ns,0.044502
donegal_rsr,max_delays_ns,30
donegal_rsr,period_ns,10
donegal_rsr,power_mw,98.7368
donegal_rsr,setup_slack_ns,0.190778
donegal_rsr,synth_cells,43649
donegal_rsr,timed_endpoints,39552
donegal_rsr,wire_length_um,3.69487e+06
