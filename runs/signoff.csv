name,figure,value
hxe,bench_cycles,4060
hxe,bench_premul_interval_cycles,3
hxe,bench_rx_hit_latency_cycles,5
hxe,bench_tx_latency_cycles,12
hxe,cell_area_um2,9116.82
hxe,core_area_um2,28021.9
hxe,die_area_um2,31165.6
hxe,excepted_endpoints,356
hxe,exceptions,8
hxe,hold_slack_ns,0.008157
hxe,max_delays_ns,0.888889
hxe,period_ns,0.888889
hxe,power_mw,28.5233
hxe,setup_slack_ns,0.036841
hxe,synth_cells,48821
hxe,timed_endpoints,53024
hxe,wire_length_um,519654
