name,figure,value
qfm_port,bench_records_per_kcycle,804
qfm_port,cell_area_um2,2737.91
qfm_port,core_area_um2,4115.06
qfm_port,die_area_um2,4413.66
qfm_port,excepted_endpoints,850
qfm_port,exceptions,14
qfm_port,hold_slack_ns,0.003729
qfm_port,max_delays_ns,1
qfm_port,period_ns,1
qfm_port,power_mw,2.68305
qfm_port,setup_slack_ns,0.061235
qfm_port,synth_cells,14103
qfm_port,timed_endpoints,15666
qfm_port,wire_length_um,91305.9
qfm_top,bench_records_per_kcycle,804
qfm_top,cell_area_um2,5348.51
qfm_top,core_area_um2,101974
qfm_top,die_area_um2,104834
qfm_top,excepted_endpoints,210
qfm_top,exceptions,19
qfm_top,hold_slack_ns,0.004278
qfm_top,max_delays_ns,1
qfm_top,period_ns,1
qfm_top,power_mw,129.855
qfm_top,setup_slack_ns,0.011917
qfm_top,synth_cells,29882
qfm_top,timed_endpoints,35616
qfm_top,wire_length_um,526081
