name,figure,value
rtmr_lane,bench_lane_skew_ns,0
rtmr_lane,bench_latency_32g_ns,28.44
rtmr_lane,bench_latency_ns,27.69
rtmr_lane,bench_tx_word_rate_pct,100
rtmr_lane,cell_area_um2,4126.04
rtmr_lane,core_area_um2,6494.73
rtmr_lane,die_area_um2,6697.69
rtmr_lane,excepted_endpoints,9147
rtmr_lane,exceptions,21
rtmr_lane,hold_slack_ns,0.006764
rtmr_lane,max_delays_ns,1.3
rtmr_lane,period_ns,0.8888
rtmr_lane,power_mw,9.54451
rtmr_lane,setup_slack_ns,0.036982
rtmr_lane,synth_cells,16603
rtmr_lane,timed_endpoints,33726
rtmr_lane,wire_length_um,125647
rtmr_lane_eco,bench_lane_skew_ns,0
rtmr_lane_eco,bench_latency_32g_ns,28.62
rtmr_lane_eco,bench_latency_ns,27.69
rtmr_lane_eco,bench_tx_word_rate_pct,100
rtmr_lane_eco,cell_area_um2,4071.26
rtmr_lane_eco,core_area_um2,6494.73
rtmr_lane_eco,die_area_um2,6697.69
rtmr_lane_eco,excepted_endpoints,9063
rtmr_lane_eco,exceptions,21
rtmr_lane_eco,hold_slack_ns,0.006346
rtmr_lane_eco,max_delays_ns,1.3
rtmr_lane_eco,period_ns,0.8888
rtmr_lane_eco,power_mw,9.34126
rtmr_lane_eco,setup_slack_ns,0.009325
rtmr_lane_eco,synth_cells,15833
rtmr_lane_eco,timed_endpoints,33402
rtmr_lane_eco,wire_length_um,120914
rtmr_top,bench_lane_skew_ns,0
rtmr_top,bench_latency_32g_ns,28.44
rtmr_top,bench_latency_ns,27.69
rtmr_top,bench_tx_word_rate_pct,100
rtmr_top,cell_area_um2,2685.39
rtmr_top,core_area_um2,92296.8
rtmr_top,die_area_um2,92351.5
rtmr_top,excepted_endpoints,4705
rtmr_top,exceptions,21
rtmr_top,hold_slack_ns,0.005861
rtmr_top,max_delays_ns,0.8
rtmr_top,period_ns,0.8888
rtmr_top,power_mw,199.67
rtmr_top,setup_slack_ns,0.072345
rtmr_top,synth_cells,11437
rtmr_top,timed_endpoints,22078
rtmr_top,wire_length_um,534166
rtmr_top_eco,bench_lane_skew_ns,0
rtmr_top_eco,bench_latency_32g_ns,28.62
rtmr_top_eco,bench_latency_ns,27.69
rtmr_top_eco,bench_tx_word_rate_pct,100
rtmr_top_eco,cell_area_um2,2735.92
rtmr_top_eco,core_area_um2,92296.8
rtmr_top_eco,die_area_um2,92351.5
rtmr_top_eco,excepted_endpoints,4697
rtmr_top_eco,exceptions,21
rtmr_top_eco,hold_slack_ns,0.00693
rtmr_top_eco,max_delays_ns,0.8
rtmr_top_eco,period_ns,0.8888
rtmr_top_eco,power_mw,198.237
rtmr_top_eco,setup_slack_ns,0.074251
rtmr_top_eco,synth_cells,11208
rtmr_top_eco,timed_endpoints,22046
rtmr_top_eco,wire_length_um,537326
