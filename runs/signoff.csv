name,figure,value
core_filter,bench_miss_latency_cycles,5
core_filter,bench_miss_per_kcycle,1000
core_filter,bench_snoop_latency_cycles,6
core_filter,bench_snoop_per_kcycle,1000
core_filter,bench_update_per_kcycle,1000
core_filter,cell_area_um2,3223.16
core_filter,core_area_um2,9323.62
core_filter,die_area_um2,9746.32
core_filter,excepted_endpoints,0
core_filter,exceptions,2
core_filter,hold_slack_ns,0.009654
core_filter,period_ns,1.25
core_filter,power_mw,9.868
core_filter,setup_slack_ns,0.052911
core_filter,synth_cells,16523
core_filter,timed_endpoints,18402
core_filter,wire_length_um,176599
snoop_filter,bench_miss_latency_cycles,5
snoop_filter,bench_miss_per_kcycle,1000
snoop_filter,bench_snoop_latency_cycles,6
snoop_filter,bench_snoop_per_kcycle,1000
snoop_filter,bench_update_per_kcycle,1000
snoop_filter,cell_area_um2,3705.62
snoop_filter,core_area_um2,60271.4
snoop_filter,die_area_um2,60451.8
snoop_filter,excepted_endpoints,1176
snoop_filter,exceptions,16
snoop_filter,hold_slack_ns,0.011028
snoop_filter,max_delays_ns,11.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,47.6761
snoop_filter,setup_slack_ns,0.024102
snoop_filter,synth_cells,16292
snoop_filter,timed_endpoints,19376
snoop_filter,wire_length_um,337660
