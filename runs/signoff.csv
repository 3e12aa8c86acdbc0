name,figure,value
sf_bank,bench_lookups_per_cycle,3.079
sf_bank,bench_lookups_per_cycle_wide_pool,0.064
sf_bank,bench_max_bank_latency_cycles,8
sf_bank,bench_workload_window_end_ns,9290
sf_bank,bench_workload_window_start_ns,4290
sf_bank,cell_area_um2,2682.46
sf_bank,core_area_um2,8721.01
sf_bank,die_area_um2,8721.01
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.005824
sf_bank,period_ns,1.25
sf_bank,power_mw,18.327
sf_bank,setup_slack_ns,0.080453
sf_bank,synth_cells,15656
sf_bank,timed_endpoints,16478
sf_bank,wire_length_um,121325
sf_bank_900,bench_lookups_per_cycle,3.079
sf_bank_900,bench_lookups_per_cycle_wide_pool,0.064
sf_bank_900,bench_max_bank_latency_cycles,8
sf_bank_900,bench_workload_window_end_ns,9290
sf_bank_900,bench_workload_window_start_ns,4290
sf_bank_900,cell_area_um2,2682.46
sf_bank_900,core_area_um2,8721.01
sf_bank_900,die_area_um2,8721.01
sf_bank_900,excepted_endpoints,0
sf_bank_900,exceptions,2
sf_bank_900,hold_slack_ns,0.005824
sf_bank_900,period_ns,1.111
sf_bank_900,power_mw,20.5607
sf_bank_900,setup_slack_ns,0.066453
sf_bank_900,synth_cells,15656
sf_bank_900,timed_endpoints,16478
sf_bank_900,wire_length_um,121325
sf_bank_w256,bench_lookups_per_cycle,3.079
sf_bank_w256,bench_lookups_per_cycle_wide_pool,0.064
sf_bank_w256,bench_max_bank_latency_cycles,8
sf_bank_w256,bench_workload_window_end_ns,9290
sf_bank_w256,bench_workload_window_start_ns,4290
sf_bank_w256,cell_area_um2,2626.94
sf_bank_w256,core_area_um2,8721.01
sf_bank_w256,die_area_um2,8721.01
sf_bank_w256,excepted_endpoints,0
sf_bank_w256,exceptions,2
sf_bank_w256,hold_slack_ns,0.006679
sf_bank_w256,period_ns,1.25
sf_bank_w256,power_mw,13.6572
sf_bank_w256,setup_slack_ns,0.079909
sf_bank_w256,synth_cells,15493
sf_bank_w256,timed_endpoints,16286
sf_bank_w256,wire_length_um,105456
sf_bank_w256_900,bench_lookups_per_cycle,3.079
sf_bank_w256_900,bench_lookups_per_cycle_wide_pool,0.064
sf_bank_w256_900,bench_max_bank_latency_cycles,8
sf_bank_w256_900,bench_workload_window_end_ns,9290
sf_bank_w256_900,bench_workload_window_start_ns,4290
sf_bank_w256_900,cell_area_um2,2626.94
sf_bank_w256_900,core_area_um2,8721.01
sf_bank_w256_900,die_area_um2,8721.01
sf_bank_w256_900,excepted_endpoints,0
sf_bank_w256_900,exceptions,2
sf_bank_w256_900,hold_slack_ns,0.006679
sf_bank_w256_900,period_ns,1.111
sf_bank_w256_900,power_mw,15.3437
sf_bank_w256_900,setup_slack_ns,0.065909
sf_bank_w256_900,synth_cells,15493
sf_bank_w256_900,timed_endpoints,16286
sf_bank_w256_900,wire_length_um,105456
snoop_filter,bench_lookups_per_cycle,3.079
snoop_filter,bench_lookups_per_cycle_wide_pool,0.064
snoop_filter,bench_max_bank_latency_cycles,8
snoop_filter,bench_workload_window_end_ns,9290
snoop_filter,bench_workload_window_start_ns,4290
snoop_filter,cell_area_um2,5206.78
snoop_filter,core_area_um2,94094.5
snoop_filter,die_area_um2,94094.5
snoop_filter,excepted_endpoints,3712
snoop_filter,exceptions,11
snoop_filter,hold_slack_ns,0.005248
snoop_filter,max_delays_ns,1.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,152.964
snoop_filter,setup_slack_ns,0.127788
snoop_filter,synth_cells,19756
snoop_filter,timed_endpoints,31127
snoop_filter,wire_length_um,541134
snoop_filter_900,bench_lookups_per_cycle,3.079
snoop_filter_900,bench_lookups_per_cycle_wide_pool,0.064
snoop_filter_900,bench_max_bank_latency_cycles,8
snoop_filter_900,bench_workload_window_end_ns,9290
snoop_filter_900,bench_workload_window_start_ns,4290
snoop_filter_900,cell_area_um2,5206.78
snoop_filter_900,core_area_um2,94094.5
snoop_filter_900,die_area_um2,94094.5
snoop_filter_900,excepted_endpoints,3712
snoop_filter_900,exceptions,11
snoop_filter_900,hold_slack_ns,0.005248
snoop_filter_900,max_delays_ns,1.111
snoop_filter_900,period_ns,1.111
snoop_filter_900,power_mw,171.603
snoop_filter_900,setup_slack_ns,0.093288
snoop_filter_900,synth_cells,19756
snoop_filter_900,timed_endpoints,31127
snoop_filter_900,wire_length_um,541134
snoop_filter_w256,bench_lookups_per_cycle,3.079
snoop_filter_w256,bench_lookups_per_cycle_wide_pool,0.064
snoop_filter_w256,bench_max_bank_latency_cycles,8
snoop_filter_w256,bench_workload_window_end_ns,9290
snoop_filter_w256,bench_workload_window_start_ns,4290
snoop_filter_w256,cell_area_um2,5206.78
snoop_filter_w256,core_area_um2,94094.5
snoop_filter_w256,die_area_um2,94094.5
snoop_filter_w256,excepted_endpoints,3712
snoop_filter_w256,exceptions,11
snoop_filter_w256,hold_slack_ns,0.006272
snoop_filter_w256,max_delays_ns,1.25
snoop_filter_w256,period_ns,1.25
snoop_filter_w256,power_mw,115.605
snoop_filter_w256,setup_slack_ns,0.127788
snoop_filter_w256,synth_cells,19756
snoop_filter_w256,timed_endpoints,31127
snoop_filter_w256,wire_length_um,541134
snoop_filter_w256_900,bench_lookups_per_cycle,3.079
snoop_filter_w256_900,bench_lookups_per_cycle_wide_pool,0.064
snoop_filter_w256_900,bench_max_bank_latency_cycles,8
snoop_filter_w256_900,bench_workload_window_end_ns,9290
snoop_filter_w256_900,bench_workload_window_start_ns,4290
snoop_filter_w256_900,cell_area_um2,5206.78
snoop_filter_w256_900,core_area_um2,94094.5
snoop_filter_w256_900,die_area_um2,94094.5
snoop_filter_w256_900,excepted_endpoints,3712
snoop_filter_w256_900,exceptions,11
snoop_filter_w256_900,hold_slack_ns,0.006272
snoop_filter_w256_900,max_delays_ns,1.111
snoop_filter_w256_900,period_ns,1.111
snoop_filter_w256_900,power_mw,129.866
snoop_filter_w256_900,setup_slack_ns,0.093288
snoop_filter_w256_900,synth_cells,19756
snoop_filter_w256_900,timed_endpoints,31127
snoop_filter_w256_900,wire_length_um,541134
