name,figure,value
order_tracker,bench_frame_cycles,33342
order_tracker,bench_frame_passes,32
order_tracker,cell_area_um2,731209
order_tracker,core_area_um2,2.00318e+06
order_tracker,die_area_um2,2.11108e+06
order_tracker,excepted_endpoints,4676
order_tracker,exceptions,13
order_tracker,frame_latency_margin,526
order_tracker,hold_slack_ns,0.043379
order_tracker,max_delays_ns,8.138
order_tracker,period_ns,8.138
order_tracker,power_mw,23.3629
order_tracker,setup_slack_ns,0.109861
order_tracker,synth_cells,37637
order_tracker,timed_endpoints,35768
order_tracker,wire_length_um,1.94568e+06
