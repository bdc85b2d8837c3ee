name,figure,value
marten_rsi,bench_max_latency_cycles,9
marten_rsi,bench_port_mframes_per_s,148.81
marten_rsi,cell_area_um2,2904.55
marten_rsi,core_area_um2,194701
marten_rsi,die_area_um2,199663
marten_rsi,excepted_endpoints,340
marten_rsi,exceptions,8
marten_rsi,hold_slack_ns,0.004333
marten_rsi,max_delays_ns,1.12
marten_rsi,period_ns,1.12
marten_rsi,power_mw,158.416
marten_rsi,setup_slack_ns,0.006401
marten_rsi,synth_cells,17988
marten_rsi,timed_endpoints,17044
marten_rsi,wire_length_um,362238
marten_rsi-eco,bench_max_latency_cycles,9
marten_rsi-eco,bench_port_mframes_per_s,148.81
marten_rsi-eco,cell_area_um2,2898.68
marten_rsi-eco,core_area_um2,195306
marten_rsi-eco,die_area_um2,200283
marten_rsi-eco,excepted_endpoints,340
marten_rsi-eco,exceptions,8
marten_rsi-eco,hold_slack_ns,0.006189
marten_rsi-eco,max_delays_ns,1.12
marten_rsi-eco,period_ns,1.12
marten_rsi-eco,power_mw,159.278
marten_rsi-eco,setup_slack_ns,0.004043
marten_rsi-eco,synth_cells,17988
marten_rsi-eco,timed_endpoints,17044
marten_rsi-eco,wire_length_um,361815
rsi_port,bench_max_latency_cycles,9
rsi_port,bench_port_mframes_per_s,148.81
rsi_port,cell_area_um2,4571.33
rsi_port,core_area_um2,19686
rsi_port,die_area_um2,20365.3
rsi_port,excepted_endpoints,0
rsi_port,exceptions,2
rsi_port,hold_slack_ns,0.006237
rsi_port,period_ns,1.12
rsi_port,power_mw,19.3395
rsi_port,setup_slack_ns,0.042055
rsi_port,synth_cells,25948
rsi_port,timed_endpoints,21804
rsi_port,wire_length_um,240608
rsi_port-eco,bench_max_latency_cycles,9
rsi_port-eco,bench_port_mframes_per_s,148.81
rsi_port-eco,cell_area_um2,4606.27
rsi_port-eco,core_area_um2,19754.2
rsi_port-eco,die_area_um2,20435.3
rsi_port-eco,excepted_endpoints,0
rsi_port-eco,exceptions,2
rsi_port-eco,hold_slack_ns,0.005178
rsi_port-eco,period_ns,1.12
rsi_port-eco,power_mw,19.4378
rsi_port-eco,setup_slack_ns,0.032348
rsi_port-eco,synth_cells,25986
rsi_port-eco,timed_endpoints,21796
rsi_port-eco,wire_length_um,241602
