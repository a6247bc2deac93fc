name,figure,value
pic_engine,bench_turnaround_cycles,12
pic_engine,bench_window_cycles,16992
pic_engine,cell_area_um2,418317
pic_engine,core_area_um2,1.0448e+06
pic_engine,die_area_um2,1.08981e+06
pic_engine,excepted_endpoints,154
pic_engine,exceptions,8
pic_engine,hold_slack_ns,0.045129
pic_engine,max_delays_ns,3.6
pic_engine,period_ns,7.2338
pic_engine,power_mw,29.1927
pic_engine,setup_slack_ns,0.496552
pic_engine,synth_cells,22971
pic_engine,timed_endpoints,11669
pic_engine,wire_length_um,1.09525e+06
pic_engine_eco,bench_turnaround_cycles,12
pic_engine_eco,bench_window_cycles,16992
pic_engine_eco,cell_area_um2,418372
pic_engine_eco,core_area_um2,1.0448e+06
pic_engine_eco,die_area_um2,1.08981e+06
pic_engine_eco,excepted_endpoints,154
pic_engine_eco,exceptions,8
pic_engine_eco,hold_slack_ns,0.049272
pic_engine_eco,max_delays_ns,3.6
pic_engine_eco,period_ns,7.2338
pic_engine_eco,power_mw,29.4258
pic_engine_eco,setup_slack_ns,0.451935
pic_engine_eco,synth_cells,22971
pic_engine_eco,timed_endpoints,11669
pic_engine_eco,wire_length_um,1.09652e+06
pic_top,bench_turnaround_cycles,12
pic_top,bench_window_cycles,16992
pic_top,cell_area_um2,1.27056e+06
pic_top,core_area_um2,9.31244e+06
pic_top,die_area_um2,9.44419e+06
pic_top,excepted_endpoints,2952
pic_top,exceptions,22
pic_top,hold_slack_ns,0.009943
pic_top,max_delays_ns,52.2338
pic_top,period_ns,7.2338
pic_top,power_mw,141.67
pic_top,setup_slack_ns,-0.003392
pic_top,synth_cells,58745
pic_top,timed_endpoints,47816
pic_top,wire_length_um,5.23692e+06
pic_top_eco,bench_turnaround_cycles,12
pic_top_eco,bench_window_cycles,16992
pic_top_eco,cell_area_um2,1.27143e+06
pic_top_eco,core_area_um2,9.31244e+06
pic_top_eco,die_area_um2,9.44419e+06
pic_top_eco,excepted_endpoints,2952
pic_top_eco,exceptions,22
pic_top_eco,hold_slack_ns,0.032442
pic_top_eco,max_delays_ns,52.2338
pic_top_eco,period_ns,7.2338
pic_top_eco,power_mw,142.877
pic_top_eco,setup_slack_ns,-0.086229
pic_top_eco,synth_cells,58745
pic_top_eco,timed_endpoints,47816
pic_top_eco,wire_length_um,5.23647e+06
