name,figure,value
rimd_corr,bench_antenna_symbol_cycles,216
rimd_corr,bench_cycles,65402
rimd_corr,bench_window_close_cycles,2995
rimd_corr,cell_area_um2,12410.6
rimd_corr,core_area_um2,30587.4
rimd_corr,die_area_um2,31440
rimd_corr,excepted_endpoints,0
rimd_corr,exceptions,4
rimd_corr,hold_slack_ns,0.008319
rimd_corr,period_ns,0.7407
rimd_corr,power_mw,109.143
rimd_corr,setup_slack_ns,0.011072
rimd_corr,synth_cells,59747
rimd_corr,timed_endpoints,64878
rimd_corr,wire_length_um,505731
