name,figure,value
rimd_corr,bench_antenna_symbol_cycles,216
rimd_corr,bench_cycles,67970
rimd_corr,bench_window_close_cycles,2995
rimd_corr,cell_area_um2,11832.2
rimd_corr,core_area_um2,30587.4
rimd_corr,die_area_um2,31440
rimd_corr,excepted_endpoints,0
rimd_corr,exceptions,4
rimd_corr,hold_slack_ns,0.010133
rimd_corr,period_ns,0.7407
rimd_corr,power_mw,105.962
rimd_corr,setup_slack_ns,0.03223
rimd_corr,synth_cells,59747
rimd_corr,timed_endpoints,64878
rimd_corr,wire_length_um,509274
rimd_corr_eco,bench_antenna_symbol_cycles,216
rimd_corr_eco,bench_cycles,67970
rimd_corr_eco,bench_window_close_cycles,2995
rimd_corr_eco,cell_area_um2,11834.1
rimd_corr_eco,core_area_um2,30587.4
rimd_corr_eco,die_area_um2,31440
rimd_corr_eco,eco_instances,21
rimd_corr_eco,excepted_endpoints,0
rimd_corr_eco,exceptions,4
rimd_corr_eco,hold_slack_ns,0.010133
rimd_corr_eco,period_ns,0.7407
rimd_corr_eco,power_mw,105.967
rimd_corr_eco,setup_slack_ns,0.03223
rimd_corr_eco,synth_cells,59913
rimd_corr_eco,timed_endpoints,64882
rimd_corr_eco,wire_length_um,509717
rimd_corr_f145,bench_antenna_symbol_cycles,216
rimd_corr_f145,bench_cycles,67970
rimd_corr_f145,bench_window_close_cycles,2995
rimd_corr_f145,cell_area_um2,11888.1
rimd_corr_f145,core_area_um2,30587.4
rimd_corr_f145,die_area_um2,31440
rimd_corr_f145,excepted_endpoints,0
rimd_corr_f145,exceptions,4
rimd_corr_f145,hold_slack_ns,0.010371
rimd_corr_f145,period_ns,0.6896
rimd_corr_f145,power_mw,113.93
rimd_corr_f145,setup_slack_ns,0.033555
rimd_corr_f145,synth_cells,60548
rimd_corr_f145,timed_endpoints,64878
rimd_corr_f145,wire_length_um,542661
rimd_top,bench_antenna_symbol_cycles,216
rimd_top,bench_cycles,67970
rimd_top,bench_window_close_cycles,2995
rimd_top,cell_area_um2,6498.36
rimd_top,core_area_um2,60299.2
rimd_top,die_area_um2,199270
rimd_top,excepted_endpoints,724
rimd_top,exceptions,20
rimd_top,hold_slack_ns,0.012007
rimd_top,max_delays_ns,10.7407
rimd_top,period_ns,0.7407
rimd_top,power_mw,505.844
rimd_top,setup_slack_ns,0.05623
rimd_top,symbol_cycles,41518.8
rimd_top,synth_cells,28171
rimd_top,timed_endpoints,55928
rimd_top,wire_length_um,686451
rimd_top_eco,bench_antenna_symbol_cycles,216
rimd_top_eco,bench_cycles,67970
rimd_top_eco,bench_window_close_cycles,2995
rimd_top_eco,cell_area_um2,6499.98
rimd_top_eco,core_area_um2,60299.2
rimd_top_eco,die_area_um2,199270
rimd_top_eco,eco_instances,24
rimd_top_eco,excepted_endpoints,724
rimd_top_eco,exceptions,20
rimd_top_eco,hold_slack_ns,0.012007
rimd_top_eco,max_delays_ns,10.7407
rimd_top_eco,period_ns,0.7407
rimd_top_eco,power_mw,505.867
rimd_top_eco,setup_slack_ns,0.05623
rimd_top_eco,symbol_cycles,41518.8
rimd_top_eco,synth_cells,28155
rimd_top_eco,timed_endpoints,55928
rimd_top_eco,wire_length_um,686487
rimd_top_f145,bench_antenna_symbol_cycles,216
rimd_top_f145,bench_cycles,67970
rimd_top_f145,bench_window_close_cycles,2995
rimd_top_f145,cell_area_um2,6497.74
rimd_top_f145,core_area_um2,60299.2
rimd_top_f145,die_area_um2,199270
rimd_top_f145,excepted_endpoints,724
rimd_top_f145,exceptions,20
rimd_top_f145,hold_slack_ns,0.014167
rimd_top_f145,max_delays_ns,11.4303
rimd_top_f145,period_ns,0.6896
rimd_top_f145,power_mw,543.755
rimd_top_f145,setup_slack_ns,0.031162
rimd_top_f145,symbol_cycles,41518.8
rimd_top_f145,synth_cells,28168
rimd_top_f145,timed_endpoints,55928
rimd_top_f145,wire_length_um,693671
