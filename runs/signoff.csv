name,figure,value
dla_link,bench_full_rate_words_per_17_cycles,16
dla_link,bench_half_rate_words_per_17_cycles,8
dla_link,bench_zero_pad_latency_cycles,5
dla_link,cell_area_um2,3003.93
dla_link,core_area_um2,4498.92
dla_link,die_area_um2,4806.5
dla_link,excepted_endpoints,654
dla_link,exceptions,22
dla_link,hold_slack_ns,0.011536
dla_link,max_delays_ns,0.8
dla_link,period_ns,0.941
dla_link,power_mw,6.78993
dla_link,setup_slack_ns,0.069143
dla_link,synth_cells,11953
dla_link,timed_endpoints,32349
dla_link,wire_length_um,67519.5
dla_top,bench_full_rate_words_per_17_cycles,16
dla_top,bench_half_rate_words_per_17_cycles,8
dla_top,bench_zero_pad_latency_cycles,5
dla_top,cell_area_um2,3956.43
dla_top,core_area_um2,38228.6
dla_top,die_area_um2,39050.7
dla_top,excepted_endpoints,1524
dla_top,exceptions,27
dla_top,hold_slack_ns,0.010656
dla_top,max_delays_ns,2.8
dla_top,period_ns,0.941
dla_top,power_mw,120.915
dla_top,setup_slack_ns,0.08035
dla_top,synth_cells,18513
dla_top,timed_endpoints,37815
dla_top,wire_length_um,248952
