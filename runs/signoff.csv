name,figure,value
order_tracker,bench_frame_cycles,33342
order_tracker,bench_frame_passes,32
order_tracker,cell_area_um2,760368
order_tracker,core_area_um2,2.00318e+06
order_tracker,die_area_um2,2.11108e+06
order_tracker,excepted_endpoints,4810
order_tracker,exceptions,13
order_tracker,frame_latency_margin,526
order_tracker,hold_slack_ns,0.002752
order_tracker,max_delays_ns,8.138
order_tracker,period_ns,8.138
order_tracker,power_mw,22.977
order_tracker,setup_slack_ns,0.0201
order_tracker,synth_cells,37646
order_tracker,timed_endpoints,36133
order_tracker,wire_length_um,2.09028e+06
order_tracker_eco1,bench_frame_cycles,33342
order_tracker_eco1,bench_frame_passes,32
order_tracker_eco1,cell_area_um2,760368
order_tracker_eco1,core_area_um2,2.00318e+06
order_tracker_eco1,die_area_um2,2.11108e+06
order_tracker_eco1,excepted_endpoints,4814
order_tracker_eco1,exceptions,13
order_tracker_eco1,frame_latency_margin,526
order_tracker_eco1,hold_slack_ns,0.002752
order_tracker_eco1,max_delays_ns,8.138
order_tracker_eco1,period_ns,8.138
order_tracker_eco1,power_mw,22.9771
order_tracker_eco1,setup_slack_ns,0.0201
order_tracker_eco1,synth_cells,37680
order_tracker_eco1,timed_endpoints,36135
order_tracker_eco1,wire_length_um,2.09277e+06
