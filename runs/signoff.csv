name,figure,value
scaler_channel,bench_cycles,41507
scaler_channel,bench_latency_cycles_one_stream,20
scaler_channel,bench_latency_cycles_two_streams,20
scaler_channel,bench_mpixel_per_s,400
scaler_channel,bench_unity_mpixel_per_s,400
scaler_channel,bench_window_end_ns,376270
scaler_channel,bench_window_start_ns,318670
scaler_channel,cell_area_um2,456187
scaler_channel,core_area_um2,1.54562e+06
scaler_channel,die_area_um2,1.56065e+06
scaler_channel,excepted_endpoints,1478
scaler_channel,exceptions,5
scaler_channel,hold_slack_ns,0.064433
scaler_channel,max_delays_ns,10
scaler_channel,period_ns,10
scaler_channel,power_mw,33.8695
scaler_channel,setup_slack_ns,0.92874
scaler_channel,synth_cells,18857
scaler_channel,timed_endpoints,21455
scaler_channel,wire_length_um,1.71766e+06
scaler_channel_g120,bench_cycles,43121
scaler_channel_g120,bench_latency_cycles_one_stream,20
scaler_channel_g120,bench_latency_cycles_two_streams,20
scaler_channel_g120,bench_mpixel_per_s,480
scaler_channel_g120,bench_unity_mpixel_per_s,480
scaler_channel_g120,bench_window_end_ns,327034
scaler_channel_g120,bench_window_start_ns,279031
scaler_channel_g120,cell_area_um2,453165
scaler_channel_g120,core_area_um2,1.54562e+06
scaler_channel_g120,die_area_um2,1.56065e+06
scaler_channel_g120,excepted_endpoints,1478
scaler_channel_g120,exceptions,5
scaler_channel_g120,hold_slack_ns,0.031881
scaler_channel_g120,max_delays_ns,10
scaler_channel_g120,period_ns,8.333
scaler_channel_g120,power_mw,40.0774
scaler_channel_g120,setup_slack_ns,0.189344
scaler_channel_g120,synth_cells,19018
scaler_channel_g120,timed_endpoints,21452
scaler_channel_g120,wire_length_um,1.6712e+06
scaler_engine,bench_cycles,41507
scaler_engine,bench_latency_cycles_one_stream,20
scaler_engine,bench_latency_cycles_two_streams,20
scaler_engine,bench_mpixel_per_s,400
scaler_engine,bench_unity_mpixel_per_s,400
scaler_engine,bench_window_end_ns,376270
scaler_engine,bench_window_start_ns,318670
scaler_engine,cell_area_um2,225425
scaler_engine,core_area_um2,7.06453e+06
scaler_engine,die_area_um2,7.55808e+06
scaler_engine,excepted_endpoints,4659
scaler_engine,exceptions,15
scaler_engine,hold_slack_ns,0.136561
scaler_engine,max_delays_ns,10
scaler_engine,period_ns,10
scaler_engine,power_mw,147.574
scaler_engine,setup_slack_ns,0.597832
scaler_engine,synth_cells,7552
scaler_engine,timed_endpoints,14769
scaler_engine,wire_length_um,2.2183e+06
scaler_engine_2x2,bench_cycles,41507
scaler_engine_2x2,bench_latency_cycles_one_stream,20
scaler_engine_2x2,bench_latency_cycles_two_streams,20
scaler_engine_2x2,bench_mpixel_per_s,400
scaler_engine_2x2,bench_unity_mpixel_per_s,400
scaler_engine_2x2,bench_window_end_ns,376270
scaler_engine_2x2,bench_window_start_ns,318670
scaler_engine_2x2,cell_area_um2,218131
scaler_engine_2x2,core_area_um2,6.78389e+06
scaler_engine_2x2,die_area_um2,7.22577e+06
scaler_engine_2x2,excepted_endpoints,4651
scaler_engine_2x2,exceptions,15
scaler_engine_2x2,hold_slack_ns,0.103713
scaler_engine_2x2,max_delays_ns,10
scaler_engine_2x2,period_ns,10
scaler_engine_2x2,power_mw,145.698
scaler_engine_2x2,setup_slack_ns,0.938557
scaler_engine_2x2,synth_cells,7552
scaler_engine_2x2,timed_endpoints,14745
scaler_engine_2x2,wire_length_um,1.32725e+06
scaler_engine_g120,bench_cycles,43121
scaler_engine_g120,bench_latency_cycles_one_stream,20
scaler_engine_g120,bench_latency_cycles_two_streams,20
scaler_engine_g120,bench_mpixel_per_s,480
scaler_engine_g120,bench_unity_mpixel_per_s,480
scaler_engine_g120,bench_window_end_ns,327034
scaler_engine_g120,bench_window_start_ns,279031
scaler_engine_g120,cell_area_um2,275673
scaler_engine_g120,core_area_um2,7.06453e+06
scaler_engine_g120,die_area_um2,7.55808e+06
scaler_engine_g120,excepted_endpoints,4659
scaler_engine_g120,exceptions,15
scaler_engine_g120,hold_slack_ns,0.116774
scaler_engine_g120,max_delays_ns,18.333
scaler_engine_g120,period_ns,8.333
scaler_engine_g120,power_mw,175.431
scaler_engine_g120,setup_slack_ns,0.559962
scaler_engine_g120,synth_cells,7596
scaler_engine_g120,timed_endpoints,14769
scaler_engine_g120,wire_length_um,2.1668e+06
