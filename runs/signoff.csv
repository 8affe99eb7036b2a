name,figure,value
core_filter,bench_miss_latency_cycles,5
core_filter,bench_miss_per_kcycle,1000
core_filter,bench_snoop_latency_cycles,6
core_filter,bench_snoop_per_kcycle,1000
core_filter,bench_update_per_kcycle,1000
core_filter,cell_area_um2,3265.54
core_filter,core_area_um2,9323.62
core_filter,die_area_um2,9746.32
core_filter,excepted_endpoints,0
core_filter,exceptions,2
core_filter,hold_slack_ns,0.013094
core_filter,period_ns,1.25
core_filter,power_mw,9.52755
core_filter,setup_slack_ns,0.066429
core_filter,synth_cells,16523
core_filter,timed_endpoints,18402
core_filter,wire_length_um,179104
