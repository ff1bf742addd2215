name,figure,value
scaler_channel,bench_cycles,41507
scaler_channel,bench_latency_cycles_one_stream,20
scaler_channel,bench_latency_cycles_two_streams,20
scaler_channel,bench_mpixel_per_s,400
scaler_channel,bench_unity_mpixel_per_s,400
scaler_channel,bench_window_end_ns,376270
scaler_channel,bench_window_start_ns,318670
scaler_channel,cell_area_um2,528292
scaler_channel,core_area_um2,1.54562e+06
scaler_channel,die_area_um2,1.56065e+06
scaler_channel,excepted_endpoints,1570
scaler_channel,exceptions,5
scaler_channel,hold_slack_ns,0.036798
scaler_channel,max_delays_ns,10
scaler_channel,period_ns,10
scaler_channel,power_mw,34.6487
scaler_channel,setup_slack_ns,0.577374
scaler_channel,synth_cells,23236
scaler_channel,timed_endpoints,23368
scaler_channel,wire_length_um,1.88934e+06
scaler_channel_g120,bench_cycles,43121
scaler_channel_g120,bench_latency_cycles_one_stream,20
scaler_channel_g120,bench_latency_cycles_two_streams,20
scaler_channel_g120,bench_mpixel_per_s,480
scaler_channel_g120,bench_unity_mpixel_per_s,480
scaler_channel_g120,bench_window_end_ns,327034
scaler_channel_g120,bench_window_start_ns,279031
scaler_channel_g120,cell_area_um2,530578
scaler_channel_g120,core_area_um2,1.54562e+06
scaler_channel_g120,die_area_um2,1.56065e+06
scaler_channel_g120,excepted_endpoints,1570
scaler_channel_g120,exceptions,5
scaler_channel_g120,hold_slack_ns,0.059757
scaler_channel_g120,max_delays_ns,10
scaler_channel_g120,period_ns,8.333
scaler_channel_g120,power_mw,41.947
scaler_channel_g120,setup_slack_ns,0.108457
scaler_channel_g120,synth_cells,23699
scaler_channel_g120,timed_endpoints,23362
scaler_channel_g120,wire_length_um,1.87636e+06
scaler_engine,bench_cycles,41507
scaler_engine,bench_latency_cycles_one_stream,20
scaler_engine,bench_latency_cycles_two_streams,20
scaler_engine,bench_mpixel_per_s,400
scaler_engine,bench_unity_mpixel_per_s,400
scaler_engine,bench_window_end_ns,376270
scaler_engine,bench_window_start_ns,318670
scaler_engine,cell_area_um2,227141
scaler_engine,core_area_um2,7.06453e+06
scaler_engine,die_area_um2,7.55808e+06
scaler_engine,excepted_endpoints,4659
scaler_engine,exceptions,15
scaler_engine,hold_slack_ns,0.102401
scaler_engine,max_delays_ns,10
scaler_engine,period_ns,10
scaler_engine,power_mw,150.764
scaler_engine,setup_slack_ns,0.231315
scaler_engine,synth_cells,7552
scaler_engine,timed_endpoints,14769
scaler_engine,wire_length_um,2.21758e+06
scaler_engine_2x2,bench_cycles,41507
scaler_engine_2x2,bench_latency_cycles_one_stream,20
scaler_engine_2x2,bench_latency_cycles_two_streams,20
scaler_engine_2x2,bench_mpixel_per_s,400
scaler_engine_2x2,bench_unity_mpixel_per_s,400
scaler_engine_2x2,bench_window_end_ns,376270
scaler_engine_2x2,bench_window_start_ns,318670
scaler_engine_2x2,cell_area_um2,221257
scaler_engine_2x2,core_area_um2,6.78389e+06
scaler_engine_2x2,die_area_um2,7.22577e+06
scaler_engine_2x2,excepted_endpoints,4651
scaler_engine_2x2,exceptions,15
scaler_engine_2x2,hold_slack_ns,0.136966
scaler_engine_2x2,max_delays_ns,10
scaler_engine_2x2,period_ns,10
scaler_engine_2x2,power_mw,149.182
scaler_engine_2x2,setup_slack_ns,1.34201
scaler_engine_2x2,synth_cells,7552
scaler_engine_2x2,timed_endpoints,14745
scaler_engine_2x2,wire_length_um,1.2792e+06
scaler_engine_g120,bench_cycles,43121
scaler_engine_g120,bench_latency_cycles_one_stream,20
scaler_engine_g120,bench_latency_cycles_two_streams,20
scaler_engine_g120,bench_mpixel_per_s,480
scaler_engine_g120,bench_unity_mpixel_per_s,480
scaler_engine_g120,bench_window_end_ns,327034
scaler_engine_g120,bench_window_start_ns,279031
scaler_engine_g120,cell_area_um2,277335
scaler_engine_g120,core_area_um2,7.06453e+06
scaler_engine_g120,die_area_um2,7.55808e+06
scaler_engine_g120,excepted_endpoints,4659
scaler_engine_g120,exceptions,15
scaler_engine_g120,hold_slack_ns,0.129858
scaler_engine_g120,max_delays_ns,18.333
scaler_engine_g120,period_ns,8.333
scaler_engine_g120,power_mw,183.048
scaler_engine_g120,setup_slack_ns,0.94512
scaler_engine_g120,synth_cells,7596
scaler_engine_g120,timed_endpoints,14769
scaler_engine_g120,wire_length_um,2.19541e+06
