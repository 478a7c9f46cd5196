name,figure,value
hxe,bench_cycles,4060
hxe,bench_premul_interval_cycles,3
hxe,bench_rx_hit_latency_cycles,5
hxe,bench_tx_latency_cycles,12
hxe,cell_area_um2,9165.21
hxe,core_area_um2,28021.9
hxe,die_area_um2,31165.6
hxe,excepted_endpoints,356
hxe,exceptions,8
hxe,hold_slack_ns,0.009073
hxe,max_delays_ns,0.888889
hxe,period_ns,0.888889
hxe,power_mw,29.2148
hxe,setup_slack_ns,0.047997
hxe,synth_cells,48821
hxe,timed_endpoints,52996
hxe,wire_length_um,513461
hxe-1g25,bench_cycles,4155
hxe-1g25,bench_premul_interval_cycles,3
hxe-1g25,bench_rx_hit_latency_cycles,5
hxe-1g25,bench_tx_latency_cycles,12
hxe-1g25,cell_area_um2,9193.58
hxe-1g25,core_area_um2,28021.9
hxe-1g25,die_area_um2,31165.6
hxe-1g25,excepted_endpoints,356
hxe-1g25,exceptions,8
hxe-1g25,hold_slack_ns,0.007322
hxe-1g25,max_delays_ns,0.8
hxe-1g25,period_ns,0.8
hxe-1g25,power_mw,32.3002
hxe-1g25,setup_slack_ns,0.021999
hxe-1g25,synth_cells,49291
hxe-1g25,timed_endpoints,52984
hxe-1g25,wire_length_um,524877
hxe-eco1,bench_cycles,4060
hxe-eco1,bench_premul_interval_cycles,3
hxe-eco1,bench_rx_hit_latency_cycles,5
hxe-eco1,bench_tx_latency_cycles,12
hxe-eco1,cell_area_um2,9165.21
hxe-eco1,core_area_um2,28021.9
hxe-eco1,die_area_um2,31165.6
hxe-eco1,excepted_endpoints,356
hxe-eco1,exceptions,8
hxe-eco1,hold_slack_ns,0.009073
hxe-eco1,max_delays_ns,0.888889
hxe-eco1,period_ns,0.888889
hxe-eco1,power_mw,29.2174
hxe-eco1,setup_slack_ns,0.04515
hxe-eco1,synth_cells,48375
hxe-eco1,timed_endpoints,52998
hxe-eco1,wire_length_um,513704
hxe-lp,bench_cycles,4060
hxe-lp,bench_premul_interval_cycles,3
hxe-lp,bench_rx_hit_latency_cycles,5
hxe-lp,bench_tx_latency_cycles,12
hxe-lp,cell_area_um2,9209.38
hxe-lp,core_area_um2,28021.9
hxe-lp,die_area_um2,31165.6
hxe-lp,excepted_endpoints,356
hxe-lp,exceptions,8
hxe-lp,hold_slack_ns,0.016216
hxe-lp,max_delays_ns,0.888889
hxe-lp,period_ns,0.888889
hxe-lp,power_mw,27.4937
hxe-lp,setup_slack_ns,0.031036
hxe-lp,synth_cells,49776
hxe-lp,timed_endpoints,52960
hxe-lp,wire_length_um,535146
hxe-square,bench_cycles,4060
hxe-square,bench_premul_interval_cycles,3
hxe-square,bench_rx_hit_latency_cycles,5
hxe-square,bench_tx_latency_cycles,12
hxe-square,cell_area_um2,9162.92
hxe-square,core_area_um2,28022.8
hxe-square,die_area_um2,30990.1
hxe-square,excepted_endpoints,356
hxe-square,exceptions,8
hxe-square,hold_slack_ns,0.009631
hxe-square,max_delays_ns,0.888889
hxe-square,period_ns,0.888889
hxe-square,power_mw,28.9354
hxe-square,setup_slack_ns,0.04612
hxe-square,synth_cells,48375
hxe-square,timed_endpoints,53008
hxe-square,wire_length_um,479148
