name,figure,value
core_filter,bench_miss_latency_cycles,5
core_filter,bench_miss_per_kcycle,1000
core_filter,bench_snoop_latency_cycles,6
core_filter,bench_snoop_per_kcycle,1000
core_filter,bench_update_extra_wait_cycles,0
core_filter,bench_update_per_kcycle,1000
core_filter,bench_update_port_wait_cycles,0
core_filter,cell_area_um2,3846.01
core_filter,core_area_um2,10107.8
core_filter,die_area_um2,10559.8
core_filter,excepted_endpoints,0
core_filter,exceptions,1
core_filter,hold_slack_ns,0.009666
core_filter,period_ns,1.111
core_filter,power_mw,12.4837
core_filter,setup_slack_ns,0.021906
core_filter,synth_cells,20798
core_filter,timed_endpoints,24481
core_filter,wire_length_um,213650
core_filter_rf64,bench_miss_latency_cycles,5
core_filter_rf64,bench_miss_per_kcycle,1000
core_filter_rf64,bench_snoop_latency_cycles,6
core_filter_rf64,bench_snoop_per_kcycle,1000
core_filter_rf64,bench_update_extra_wait_cycles,0
core_filter_rf64,bench_update_per_kcycle,1000
core_filter_rf64,bench_update_port_wait_cycles,0
core_filter_rf64,cell_area_um2,3832.5
core_filter_rf64,core_area_um2,11675.7
core_filter_rf64,die_area_um2,12188.9
core_filter_rf64,excepted_endpoints,0
core_filter_rf64,exceptions,1
core_filter_rf64,hold_slack_ns,0.009786
core_filter_rf64,period_ns,1.111
core_filter_rf64,power_mw,14.8058
core_filter_rf64,setup_slack_ns,0.019062
core_filter_rf64,synth_cells,21061
core_filter_rf64,timed_endpoints,25609
core_filter_rf64,wire_length_um,213789
snoop_filter,bench_miss_latency_cycles,5
snoop_filter,bench_miss_per_kcycle,1000
snoop_filter,bench_snoop_latency_cycles,6
snoop_filter,bench_snoop_per_kcycle,1000
snoop_filter,bench_update_extra_wait_cycles,0
snoop_filter,bench_update_per_kcycle,1000
snoop_filter,bench_update_port_wait_cycles,0
snoop_filter,cell_area_um2,3552.59
snoop_filter,core_area_um2,64631.5
snoop_filter,die_area_um2,64800
snoop_filter,excepted_endpoints,9833
snoop_filter,exceptions,16
snoop_filter,hold_slack_ns,0.004804
snoop_filter,max_delays_ns,11.111
snoop_filter,period_ns,1.111
snoop_filter,power_mw,60.6508
snoop_filter,setup_slack_ns,0.061767
snoop_filter,synth_cells,16318
snoop_filter,timed_endpoints,23830
snoop_filter,wire_length_um,329778
snoop_filter_eco,bench_miss_latency_cycles,5
snoop_filter_eco,bench_miss_per_kcycle,1000
snoop_filter_eco,bench_snoop_latency_cycles,6
snoop_filter_eco,bench_snoop_per_kcycle,1000
snoop_filter_eco,bench_update_extra_wait_cycles,0
snoop_filter_eco,bench_update_per_kcycle,1000
snoop_filter_eco,cell_area_um2,3592.03
snoop_filter_eco,core_area_um2,64631.5
snoop_filter_eco,die_area_um2,64800
snoop_filter_eco,excepted_endpoints,9911
snoop_filter_eco,exceptions,16
snoop_filter_eco,hold_slack_ns,0.008909
snoop_filter_eco,max_delays_ns,11.25
snoop_filter_eco,period_ns,1.25
snoop_filter_eco,power_mw,53.8492
snoop_filter_eco,setup_slack_ns,0.066629
snoop_filter_eco,synth_cells,16433
snoop_filter_eco,timed_endpoints,23947
snoop_filter_eco,wire_length_um,341347
snoop_filter_rf64,bench_miss_latency_cycles,5
snoop_filter_rf64,bench_miss_per_kcycle,1000
snoop_filter_rf64,bench_snoop_latency_cycles,6
snoop_filter_rf64,bench_snoop_per_kcycle,1000
snoop_filter_rf64,bench_update_extra_wait_cycles,0
snoop_filter_rf64,bench_update_per_kcycle,1000
snoop_filter_rf64,bench_update_port_wait_cycles,0
snoop_filter_rf64,cell_area_um2,3630.2
snoop_filter_rf64,core_area_um2,73819
snoop_filter_rf64,die_area_um2,73949.3
snoop_filter_rf64,excepted_endpoints,9777
snoop_filter_rf64,exceptions,16
snoop_filter_rf64,hold_slack_ns,0.010353
snoop_filter_rf64,max_delays_ns,11.111
snoop_filter_rf64,period_ns,1.111
snoop_filter_rf64,power_mw,70.353
snoop_filter_rf64,setup_slack_ns,0.039792
snoop_filter_rf64,synth_cells,16193
snoop_filter_rf64,timed_endpoints,23746
snoop_filter_rf64,wire_length_um,353422
