name,figure,value
dbd,bench_channel_mbps,55.47
dbd,bench_desc_accept_pct,99.9
dbd,cell_area_um2,1.03306e+06
dbd,core_area_um2,7.2007e+06
dbd,die_area_um2,7.31714e+06
dbd,excepted_endpoints,17118
dbd,exceptions,28
dbd,hold_slack_ns,0.072697
dbd,max_delays_ns,49.615
dbd,period_ns,9.615
dbd,power_mw,234.035
dbd,setup_slack_ns,-0.665377
dbd,synth_cells,81106
dbd,timed_endpoints,60059
dbd,wire_length_um,8.49723e+06
