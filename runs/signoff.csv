name,figure,value
core_filter,bench_miss_latency_cycles,5
core_filter,bench_miss_per_kcycle,1000
core_filter,bench_snoop_latency_cycles,6
core_filter,bench_snoop_per_kcycle,1000
core_filter,bench_update_extra_wait_cycles,0
core_filter,bench_update_per_kcycle,1000
core_filter,cell_area_um2,3595.02
core_filter,core_area_um2,10001.8
core_filter,die_area_um2,10450.9
core_filter,excepted_endpoints,0
core_filter,exceptions,1
core_filter,hold_slack_ns,0.009362
core_filter,period_ns,1.25
core_filter,power_mw,10.7991
core_filter,setup_slack_ns,0.094065
core_filter,synth_cells,19685
core_filter,timed_endpoints,23759
core_filter,wire_length_um,217851
snoop_filter,bench_miss_latency_cycles,5
snoop_filter,bench_miss_per_kcycle,1000
snoop_filter,bench_snoop_latency_cycles,6
snoop_filter,bench_snoop_per_kcycle,1000
snoop_filter,bench_update_extra_wait_cycles,0
snoop_filter,bench_update_per_kcycle,1000
snoop_filter,cell_area_um2,3453.93
snoop_filter,core_area_um2,64631.5
snoop_filter,die_area_um2,64800
snoop_filter,excepted_endpoints,9589
snoop_filter,exceptions,16
snoop_filter,hold_slack_ns,0.008118
snoop_filter,max_delays_ns,11.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,52.5923
snoop_filter,setup_slack_ns,0.0727
snoop_filter,synth_cells,16236
snoop_filter,timed_endpoints,23468
snoop_filter,wire_length_um,333771
