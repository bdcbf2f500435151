name,figure,value
rimd_corr,bench_antenna_symbol_cycles,216
rimd_corr,bench_cycles,67901
rimd_corr,bench_window_close_cycles,2995
rimd_corr,cell_area_um2,12410.6
rimd_corr,core_area_um2,30587.4
rimd_corr,die_area_um2,31440
rimd_corr,excepted_endpoints,0
rimd_corr,exceptions,4
rimd_corr,hold_slack_ns,0.008319
rimd_corr,period_ns,0.7407
rimd_corr,power_mw,107.637
rimd_corr,setup_slack_ns,0.011072
rimd_corr,synth_cells,59747
rimd_corr,timed_endpoints,64878
rimd_corr,wire_length_um,505731
rimd_top,bench_antenna_symbol_cycles,216
rimd_top,bench_cycles,67901
rimd_top,bench_window_close_cycles,2995
rimd_top,cell_area_um2,7345.43
rimd_top,core_area_um2,61488.2
rimd_top,die_area_um2,199270
rimd_top,excepted_endpoints,560
rimd_top,exceptions,20
rimd_top,hold_slack_ns,0.001252
rimd_top,max_delays_ns,10.7407
rimd_top,period_ns,0.7407
rimd_top,power_mw,513.65
rimd_top,setup_slack_ns,0.040939
rimd_top,symbol_cycles,41518.8
rimd_top,synth_cells,28163
rimd_top,timed_endpoints,55920
rimd_top,wire_length_um,730139
