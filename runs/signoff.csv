name,figure,value
rtmr_top,bench_lane_skew_ns,0
rtmr_top,bench_latency_32g_ns,28.62
rtmr_top,bench_latency_ns,27.69
rtmr_top,bench_tx_word_rate_pct,100
rtmr_top,cell_area_um2,3964.36
rtmr_top,core_area_um2,92296.8
rtmr_top,die_area_um2,92351.5
rtmr_top,excepted_endpoints,1478
rtmr_top,exceptions,20
rtmr_top,hold_slack_ns,0.001182
rtmr_top,max_delays_ns,0.8
rtmr_top,period_ns,0.8888
rtmr_top,power_mw,124.568
rtmr_top,setup_slack_ns,0.024936
rtmr_top,synth_cells,11224
rtmr_top,timed_endpoints,22094
rtmr_top,wire_length_um,577323
