name,figure,value
tulear_rx,bench_block_cycles,350.12
tulear_rx,bench_sync_latency_cycles,18
tulear_rx,bench_sync_latency_spread_cycles,0
tulear_rx,bench_traffic_end_ns,8.83797e+06
tulear_rx,bench_traffic_start_ns,640124
tulear_rx,cell_area_um2,770815
tulear_rx,core_area_um2,2.55575e+06
tulear_rx,die_area_um2,5.3361e+06
tulear_rx,excepted_endpoints,9132
tulear_rx,exceptions,26
tulear_rx,hold_slack_ns,0.051916
tulear_rx,max_delays_ns,122.284
tulear_rx,period_ns,7.142
tulear_rx,power_mw,66.4985
tulear_rx,setup_slack_ns,0.449277
tulear_rx,synth_cells,41053
tulear_rx,timed_endpoints,48962
tulear_rx,wire_length_um,2.59125e+06
