name,figure,value
rsi_port,bench_max_latency_cycles,9
rsi_port,bench_port_mframes_per_s,148.81
rsi_port,cell_area_um2,4560.35
rsi_port,core_area_um2,19754.2
rsi_port,die_area_um2,20435.3
rsi_port,excepted_endpoints,0
rsi_port,exceptions,2
rsi_port,hold_slack_ns,0.000369
rsi_port,period_ns,1.12
rsi_port,power_mw,30.1366
rsi_port,setup_slack_ns,0.029406
rsi_port,synth_cells,25988
rsi_port,timed_endpoints,21796
rsi_port,wire_length_um,242750
