name,figure,value
dbd,bench_channel_mbps,55.47
dbd,bench_desc_accept_pct,100
dbd,cell_area_um2,964005
dbd,core_area_um2,7.2007e+06
dbd,die_area_um2,7.31714e+06
dbd,excepted_endpoints,17512
dbd,exceptions,28
dbd,hold_slack_ns,0.119152
dbd,max_delays_ns,49.615
dbd,period_ns,9.615
dbd,power_mw,233.56
dbd,setup_slack_ns,0.054557
dbd,synth_cells,83180
dbd,timed_endpoints,61384
dbd,wire_length_um,8.15462e+06
dbd_b0,bench_channel_mbps,55.47
dbd_b0,bench_desc_accept_pct,100
dbd_b0,cell_area_um2,968036
dbd_b0,core_area_um2,7.2007e+06
dbd_b0,die_area_um2,7.31714e+06
dbd_b0,eco_cells,470
dbd_b0,excepted_endpoints,17512
dbd_b0,exceptions,28
dbd_b0,hold_slack_ns,0.099003
dbd_b0,max_delays_ns,49.615
dbd_b0,period_ns,9.615
dbd_b0,power_mw,233.563
dbd_b0,setup_slack_ns,0.034448
dbd_b0,synth_cells,83180
dbd_b0,timed_endpoints,61384
dbd_b0,wire_length_um,8.14893e+06
