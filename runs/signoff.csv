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
tulear_rx_irq_polarity,bench_block_cycles,350.12
tulear_rx_irq_polarity,bench_sync_latency_cycles,18
tulear_rx_irq_polarity,bench_sync_latency_spread_cycles,0
tulear_rx_irq_polarity,bench_traffic_end_ns,8.83797e+06
tulear_rx_irq_polarity,bench_traffic_start_ns,640124
tulear_rx_irq_polarity,cell_area_um2,778675
tulear_rx_irq_polarity,core_area_um2,2.55575e+06
tulear_rx_irq_polarity,die_area_um2,5.3361e+06
tulear_rx_irq_polarity,excepted_endpoints,9136
tulear_rx_irq_polarity,exceptions,29
tulear_rx_irq_polarity,hold_slack_ns,0.052036
tulear_rx_irq_polarity,max_delays_ns,136.568
tulear_rx_irq_polarity,period_ns,7.142
tulear_rx_irq_polarity,power_mw,66.5177
tulear_rx_irq_polarity,setup_slack_ns,0.4493
tulear_rx_irq_polarity,synth_cells,41094
tulear_rx_irq_polarity,timed_endpoints,48977
tulear_rx_irq_polarity,wire_length_um,2.59835e+06
tulear_rx_low_power,bench_block_cycles,350.12
tulear_rx_low_power,bench_sync_latency_cycles,18
tulear_rx_low_power,bench_sync_latency_spread_cycles,0
tulear_rx_low_power,bench_traffic_end_ns,8.83797e+06
tulear_rx_low_power,bench_traffic_start_ns,640124
tulear_rx_low_power,cell_area_um2,766940
tulear_rx_low_power,core_area_um2,2.55575e+06
tulear_rx_low_power,die_area_um2,5.3361e+06
tulear_rx_low_power,excepted_endpoints,9198
tulear_rx_low_power,exceptions,24
tulear_rx_low_power,hold_slack_ns,0.069434
tulear_rx_low_power,max_delays_ns,136.568
tulear_rx_low_power,period_ns,7.142
tulear_rx_low_power,power_mw,43.496
tulear_rx_low_power,setup_slack_ns,0.881908
tulear_rx_low_power,synth_cells,37389
tulear_rx_low_power,timed_endpoints,55333
tulear_rx_low_power,wire_length_um,2.58724e+06
tulear_rx_ovr_irq,bench_block_cycles,350.12
tulear_rx_ovr_irq,bench_sync_latency_cycles,18
tulear_rx_ovr_irq,bench_sync_latency_spread_cycles,0
tulear_rx_ovr_irq,bench_traffic_end_ns,8.83797e+06
tulear_rx_ovr_irq,bench_traffic_start_ns,640124
tulear_rx_ovr_irq,cell_area_um2,770928
tulear_rx_ovr_irq,core_area_um2,2.55575e+06
tulear_rx_ovr_irq,die_area_um2,5.3361e+06
tulear_rx_ovr_irq,excepted_endpoints,9134
tulear_rx_ovr_irq,exceptions,26
tulear_rx_ovr_irq,hold_slack_ns,0.052045
tulear_rx_ovr_irq,max_delays_ns,122.284
tulear_rx_ovr_irq,period_ns,7.142
tulear_rx_ovr_irq,power_mw,66.5072
tulear_rx_ovr_irq,setup_slack_ns,0.449276
tulear_rx_ovr_irq,synth_cells,41205
tulear_rx_ovr_irq,timed_endpoints,48971
tulear_rx_ovr_irq,wire_length_um,2.59153e+06
tulear_rx_spares,bench_block_cycles,350.12
tulear_rx_spares,bench_sync_latency_cycles,18
tulear_rx_spares,bench_sync_latency_spread_cycles,0
tulear_rx_spares,bench_traffic_end_ns,8.83797e+06
tulear_rx_spares,bench_traffic_start_ns,640124
tulear_rx_spares,cell_area_um2,778675
tulear_rx_spares,core_area_um2,2.55575e+06
tulear_rx_spares,die_area_um2,5.3361e+06
tulear_rx_spares,excepted_endpoints,9134
tulear_rx_spares,exceptions,26
tulear_rx_spares,hold_slack_ns,0.052036
tulear_rx_spares,max_delays_ns,122.284
tulear_rx_spares,period_ns,7.142
tulear_rx_spares,power_mw,66.5095
tulear_rx_spares,setup_slack_ns,0.4493
tulear_rx_spares,synth_cells,41205
tulear_rx_spares,timed_endpoints,48971
tulear_rx_spares,wire_length_um,2.59615e+06
