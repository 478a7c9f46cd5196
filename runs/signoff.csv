name,figure,value
hxe,bench_cycles,4060
hxe,bench_premul_interval_cycles,3
hxe,bench_rx_hit_latency_cycles,5
hxe,bench_tx_latency_cycles,12
hxe,cell_area_um2,9243.82
hxe,core_area_um2,28002.8
hxe,die_area_um2,31145.1
hxe,excepted_endpoints,356
hxe,exceptions,8
hxe,hold_slack_ns,0.007657
hxe,max_delays_ns,0.888889
hxe,period_ns,0.888889
hxe,power_mw,30.4537
hxe,setup_slack_ns,0.028822
hxe,synth_cells,48468
hxe,timed_endpoints,52866
hxe,wire_length_um,498187
