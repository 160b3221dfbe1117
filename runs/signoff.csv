name,figure,value
dbd,bench_burstbound_equal600_cycles,55
dbd,bench_burstbound_equal600_held,29
dbd,bench_burstbound_equal600_stalled,0
dbd,bench_burstbound_spread1200_cycles,57
dbd,bench_burstbound_spread1200_held,31
dbd,bench_burstbound_spread1200_reversed_cycles,57
dbd,bench_burstbound_spread1200_reversed_held,31
dbd,bench_burstbound_spread1200_reversed_stalled,0
dbd,bench_burstbound_spread1200_stalled,0
dbd,bench_burstbound_spread2400_cycles,57
dbd,bench_burstbound_spread2400_held,31
dbd,bench_burstbound_spread2400_stalled,0
dbd,bench_burstbound_spread600_cycles,57
dbd,bench_burstbound_spread600_held,31
dbd,bench_burstbound_spread600_stalled,0
dbd,bench_burstbound_window2000_equal600_cycles,32
dbd,bench_burstbound_window2000_equal600_held,0
dbd,bench_burstbound_window2000_equal600_stalled,0
dbd,bench_burstbound_window2000_spread1000_cycles,32
dbd,bench_burstbound_window2000_spread1000_held,0
dbd,bench_burstbound_window2000_spread1000_stalled,0
dbd,bench_burstbound_window2000_spread1200_cycles,40
dbd,bench_burstbound_window2000_spread1200_held,9
dbd,bench_burstbound_window2000_spread1200_stalled,0
dbd,bench_channel_mbps,55.47
dbd,bench_desc_accept_pct,100
dbd,bench_horizonchannel_burst_cycles,17
dbd,bench_horizonchannel_burst_held,11
dbd,bench_horizonchannel_burst_stalled,0
dbd,bench_horizonchannel_deep0_f_channel,10
dbd,bench_horizonchannel_deep1_f_channel,10
dbd,bench_horizonchannel_deep2_f_channel,10
dbd,bench_horizonchannel_deep3_f_channel,10
dbd,bench_horizonchannel_h0_cycles,19
dbd,bench_horizonchannel_h0_f_channel,5
dbd,bench_horizonchannel_h0_held,1
dbd,bench_horizonchannel_h0_stalled,0
dbd,bench_horizonchannel_h1_cycles,19
dbd,bench_horizonchannel_h1_f_channel,6
dbd,bench_horizonchannel_h1_held,1
dbd,bench_horizonchannel_h1_stalled,0
dbd,bench_horizonchannel_h2_cycles,19
dbd,bench_horizonchannel_h2_f_channel,7
dbd,bench_horizonchannel_h2_held,1
dbd,bench_horizonchannel_h2_stalled,0
dbd,bench_horizonchannel_h3_cycles,19
dbd,bench_horizonchannel_h3_f_channel,8
dbd,bench_horizonchannel_h3_held,1
dbd,bench_horizonchannel_h3_stalled,0
dbd,bench_horizonchannel_wide0_f_channel,32
dbd,bench_horizonchannel_wide1_f_channel,32
dbd,bench_horizonchannel_wide2_f_channel,32
dbd,bench_horizonchannel_wide_held,3
dbd,bench_service_f_arrival,2332
dbd,bench_service_f_channel,1
dbd,bench_service_p_after_f,-196
dbd,bench_service_p_arrival,2136
dbd,bench_service_p_header_cycles,62
dbd,cell_area_um2,974820
dbd,core_area_um2,7.2007e+06
dbd,die_area_um2,7.31714e+06
dbd,excepted_endpoints,17536
dbd,exceptions,28
dbd,hold_slack_ns,0.131348
dbd,max_delays_ns,49.615
dbd,period_ns,9.615
dbd,power_mw,234.477
dbd,setup_slack_ns,0.011985
dbd,synth_cells,81227
dbd,timed_endpoints,61446
dbd,wire_length_um,8.3349e+06
dbd_b0,bench_burstbound_equal600_cycles,55
dbd_b0,bench_burstbound_equal600_held,29
dbd_b0,bench_burstbound_equal600_stalled,0
dbd_b0,bench_burstbound_spread1200_cycles,57
dbd_b0,bench_burstbound_spread1200_held,31
dbd_b0,bench_burstbound_spread1200_reversed_cycles,57
dbd_b0,bench_burstbound_spread1200_reversed_held,31
dbd_b0,bench_burstbound_spread1200_reversed_stalled,0
dbd_b0,bench_burstbound_spread1200_stalled,0
dbd_b0,bench_burstbound_spread2400_cycles,57
dbd_b0,bench_burstbound_spread2400_held,31
dbd_b0,bench_burstbound_spread2400_stalled,0
dbd_b0,bench_burstbound_spread600_cycles,57
dbd_b0,bench_burstbound_spread600_held,31
dbd_b0,bench_burstbound_spread600_stalled,0
dbd_b0,bench_burstbound_window2000_equal600_cycles,32
dbd_b0,bench_burstbound_window2000_equal600_held,0
dbd_b0,bench_burstbound_window2000_equal600_stalled,0
dbd_b0,bench_burstbound_window2000_spread1000_cycles,32
dbd_b0,bench_burstbound_window2000_spread1000_held,0
dbd_b0,bench_burstbound_window2000_spread1000_stalled,0
dbd_b0,bench_burstbound_window2000_spread1200_cycles,40
dbd_b0,bench_burstbound_window2000_spread1200_held,9
dbd_b0,bench_burstbound_window2000_spread1200_stalled,0
dbd_b0,bench_channel_mbps,55.47
dbd_b0,bench_desc_accept_pct,100
dbd_b0,bench_horizonchannel_burst_cycles,17
dbd_b0,bench_horizonchannel_burst_held,11
dbd_b0,bench_horizonchannel_burst_stalled,0
dbd_b0,bench_horizonchannel_deep0_f_channel,10
dbd_b0,bench_horizonchannel_deep1_f_channel,10
dbd_b0,bench_horizonchannel_deep2_f_channel,10
dbd_b0,bench_horizonchannel_deep3_f_channel,10
dbd_b0,bench_horizonchannel_h0_cycles,19
dbd_b0,bench_horizonchannel_h0_f_channel,5
dbd_b0,bench_horizonchannel_h0_held,1
dbd_b0,bench_horizonchannel_h0_stalled,0
dbd_b0,bench_horizonchannel_h1_cycles,19
dbd_b0,bench_horizonchannel_h1_f_channel,6
dbd_b0,bench_horizonchannel_h1_held,1
dbd_b0,bench_horizonchannel_h1_stalled,0
dbd_b0,bench_horizonchannel_h2_cycles,19
dbd_b0,bench_horizonchannel_h2_f_channel,7
dbd_b0,bench_horizonchannel_h2_held,1
dbd_b0,bench_horizonchannel_h2_stalled,0
dbd_b0,bench_horizonchannel_h3_cycles,19
dbd_b0,bench_horizonchannel_h3_f_channel,8
dbd_b0,bench_horizonchannel_h3_held,1
dbd_b0,bench_horizonchannel_h3_stalled,0
dbd_b0,bench_horizonchannel_wide0_f_channel,32
dbd_b0,bench_horizonchannel_wide1_f_channel,32
dbd_b0,bench_horizonchannel_wide2_f_channel,32
dbd_b0,bench_horizonchannel_wide_held,3
dbd_b0,bench_service_f_arrival,2332
dbd_b0,bench_service_f_channel,1
dbd_b0,bench_service_p_after_f,-196
dbd_b0,bench_service_p_arrival,2136
dbd_b0,bench_service_p_header_cycles,62
dbd_b0,cell_area_um2,974978
dbd_b0,core_area_um2,7.2007e+06
dbd_b0,die_area_um2,7.31714e+06
dbd_b0,eco_cells,35
dbd_b0,excepted_endpoints,17536
dbd_b0,exceptions,28
dbd_b0,hold_slack_ns,0.112368
dbd_b0,max_delays_ns,49.615
dbd_b0,period_ns,9.615
dbd_b0,power_mw,234.477
dbd_b0,setup_slack_ns,0.011863
dbd_b0,synth_cells,81227
dbd_b0,timed_endpoints,61446
dbd_b0,wire_length_um,8.3351e+06
