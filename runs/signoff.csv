name,figure,value
pic_engine,bench_turnaround_cycles,12
pic_engine,bench_window_cycles,16989
pic_engine,cell_area_um2,421091
pic_engine,core_area_um2,1.04966e+06
pic_engine,die_area_um2,1.09475e+06
pic_engine,excepted_endpoints,154
pic_engine,exceptions,8
pic_engine,hold_slack_ns,0.059042
pic_engine,max_delays_ns,3.6
pic_engine,period_ns,7.2338
pic_engine,power_mw,29.4964
pic_engine,setup_slack_ns,0.450475
pic_engine,synth_cells,23053
pic_engine,timed_endpoints,11669
pic_engine,wire_length_um,1.09802e+06
pic_engine_eco,bench_turnaround_cycles,12
pic_engine_eco,bench_window_cycles,16989
pic_engine_eco,cell_area_um2,421120
pic_engine_eco,core_area_um2,1.04966e+06
pic_engine_eco,die_area_um2,1.09475e+06
pic_engine_eco,excepted_endpoints,154
pic_engine_eco,exceptions,8
pic_engine_eco,hold_slack_ns,0.069232
pic_engine_eco,max_delays_ns,3.6
pic_engine_eco,period_ns,7.2338
pic_engine_eco,power_mw,29.7227
pic_engine_eco,setup_slack_ns,0.399205
pic_engine_eco,synth_cells,23053
pic_engine_eco,timed_endpoints,11669
pic_engine_eco,wire_length_um,1.09879e+06
pic_top,bench_turnaround_cycles,12
pic_top,bench_window_cycles,16989
pic_top,cell_area_um2,1.07865e+06
pic_top,core_area_um2,9.38233e+06
pic_top,die_area_um2,9.51402e+06
pic_top,excepted_endpoints,2870
pic_top,exceptions,20
pic_top,hold_slack_ns,0.033046
pic_top,max_delays_ns,50.8338
pic_top,period_ns,7.2338
pic_top,power_mw,141.219
pic_top,setup_slack_ns,-0.652213
pic_top,synth_cells,55055
pic_top,timed_endpoints,38929
pic_top,wire_length_um,4.42571e+06
pic_top_eco,bench_turnaround_cycles,12
pic_top_eco,bench_window_cycles,16989
pic_top_eco,cell_area_um2,1.08005e+06
pic_top_eco,core_area_um2,9.38233e+06
pic_top_eco,die_area_um2,9.51402e+06
pic_top_eco,excepted_endpoints,2870
pic_top_eco,exceptions,20
pic_top_eco,hold_slack_ns,0.036504
pic_top_eco,max_delays_ns,50.8338
pic_top_eco,period_ns,7.2338
pic_top_eco,power_mw,142.393
pic_top_eco,setup_slack_ns,-0.414953
pic_top_eco,synth_cells,55055
pic_top_eco,timed_endpoints,38929
pic_top_eco,wire_length_um,4.42757e+06
