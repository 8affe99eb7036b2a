name,figure,value
core_filter,bench_miss_latency_cycles,5
core_filter,bench_miss_per_kcycle,1000
core_filter,bench_snoop_latency_cycles,6
core_filter,bench_snoop_per_kcycle,1000
core_filter,bench_update_per_kcycle,1000
core_filter,cell_area_um2,3506.85
core_filter,core_area_um2,9836.72
core_filter,die_area_um2,10259.8
core_filter,excepted_endpoints,0
core_filter,exceptions,2
core_filter,hold_slack_ns,0.012827
core_filter,period_ns,1.25
core_filter,power_mw,10.4433
core_filter,setup_slack_ns,0.076166
core_filter,synth_cells,18400
core_filter,timed_endpoints,18396
core_filter,wire_length_um,207197
snoop_filter,bench_miss_latency_cycles,5
snoop_filter,bench_miss_per_kcycle,1000
snoop_filter,bench_snoop_latency_cycles,6
snoop_filter,bench_snoop_per_kcycle,1000
snoop_filter,bench_update_per_kcycle,1000
snoop_filter,cell_area_um2,3551.8
snoop_filter,core_area_um2,62475.4
snoop_filter,die_area_um2,62607
snoop_filter,excepted_endpoints,1176
snoop_filter,exceptions,16
snoop_filter,hold_slack_ns,0.010365
snoop_filter,max_delays_ns,11.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,51.1501
snoop_filter,setup_slack_ns,0.055274
snoop_filter,synth_cells,16336
snoop_filter,timed_endpoints,19364
snoop_filter,wire_length_um,339508
