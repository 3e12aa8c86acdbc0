name,figure,value
sf_bank,bench_lookups_per_cycle,3.107
sf_bank,bench_lookups_per_cycle_wide_pool,0.055
sf_bank,bench_max_bank_latency_cycles,8
sf_bank,bench_workload_window_end_ns,9332.5
sf_bank,bench_workload_window_start_ns,4332.5
sf_bank,cell_area_um2,2675.65
sf_bank,core_area_um2,8721.01
sf_bank,die_area_um2,8721.01
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.006208
sf_bank,period_ns,1.25
sf_bank,power_mw,18.2784
sf_bank,setup_slack_ns,0.077497
sf_bank,synth_cells,15420
sf_bank,timed_endpoints,16510
sf_bank,wire_length_um,126504
sf_bank_900,bench_lookups_per_cycle,3.107
sf_bank_900,bench_lookups_per_cycle_wide_pool,0.055
sf_bank_900,bench_max_bank_latency_cycles,8
sf_bank_900,bench_workload_window_end_ns,9332.5
sf_bank_900,bench_workload_window_start_ns,4332.5
sf_bank_900,cell_area_um2,2675.65
sf_bank_900,core_area_um2,8721.01
sf_bank_900,die_area_um2,8721.01
sf_bank_900,excepted_endpoints,0
sf_bank_900,exceptions,2
sf_bank_900,hold_slack_ns,0.006208
sf_bank_900,period_ns,1.111
sf_bank_900,power_mw,20.5067
sf_bank_900,setup_slack_ns,0.063497
sf_bank_900,synth_cells,15420
sf_bank_900,timed_endpoints,16510
sf_bank_900,wire_length_um,126504
sf_bank_w256,bench_lookups_per_cycle,3.107
sf_bank_w256,bench_lookups_per_cycle_wide_pool,0.055
sf_bank_w256,bench_max_bank_latency_cycles,8
sf_bank_w256,bench_workload_window_end_ns,9332.5
sf_bank_w256,bench_workload_window_start_ns,4332.5
sf_bank_w256,cell_area_um2,2598.48
sf_bank_w256,core_area_um2,8721.01
sf_bank_w256,die_area_um2,8721.01
sf_bank_w256,excepted_endpoints,0
sf_bank_w256,exceptions,2
sf_bank_w256,hold_slack_ns,0.005503
sf_bank_w256,period_ns,1.25
sf_bank_w256,power_mw,13.3887
sf_bank_w256,setup_slack_ns,0.091304
sf_bank_w256,synth_cells,15512
sf_bank_w256,timed_endpoints,16108
sf_bank_w256,wire_length_um,105180
sf_bank_w256_900,bench_lookups_per_cycle,3.107
sf_bank_w256_900,bench_lookups_per_cycle_wide_pool,0.055
sf_bank_w256_900,bench_max_bank_latency_cycles,8
sf_bank_w256_900,bench_workload_window_end_ns,9332.5
sf_bank_w256_900,bench_workload_window_start_ns,4332.5
sf_bank_w256_900,cell_area_um2,2598.48
sf_bank_w256_900,core_area_um2,8721.01
sf_bank_w256_900,die_area_um2,8721.01
sf_bank_w256_900,excepted_endpoints,0
sf_bank_w256_900,exceptions,2
sf_bank_w256_900,hold_slack_ns,0.005503
sf_bank_w256_900,period_ns,1.111
sf_bank_w256_900,power_mw,15.042
sf_bank_w256_900,setup_slack_ns,0.077304
sf_bank_w256_900,synth_cells,15512
sf_bank_w256_900,timed_endpoints,16108
sf_bank_w256_900,wire_length_um,105180
snoop_filter,bench_lookups_per_cycle,3.107
snoop_filter,bench_lookups_per_cycle_wide_pool,0.055
snoop_filter,bench_max_bank_latency_cycles,8
snoop_filter,bench_workload_window_end_ns,9332.5
snoop_filter,bench_workload_window_start_ns,4332.5
snoop_filter,cell_area_um2,5157.46
snoop_filter,core_area_um2,94094.5
snoop_filter,die_area_um2,94094.5
snoop_filter,excepted_endpoints,3712
snoop_filter,exceptions,11
snoop_filter,hold_slack_ns,0.004546
snoop_filter,max_delays_ns,1.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,152.135
snoop_filter,setup_slack_ns,0.122262
snoop_filter,synth_cells,20193
snoop_filter,timed_endpoints,30841
snoop_filter,wire_length_um,518920
snoop_filter_900,bench_lookups_per_cycle,3.107
snoop_filter_900,bench_lookups_per_cycle_wide_pool,0.055
snoop_filter_900,bench_max_bank_latency_cycles,8
snoop_filter_900,bench_workload_window_end_ns,9332.5
snoop_filter_900,bench_workload_window_start_ns,4332.5
snoop_filter_900,cell_area_um2,5157.46
snoop_filter_900,core_area_um2,94094.5
snoop_filter_900,die_area_um2,94094.5
snoop_filter_900,excepted_endpoints,3712
snoop_filter_900,exceptions,11
snoop_filter_900,hold_slack_ns,0.004546
snoop_filter_900,max_delays_ns,1.111
snoop_filter_900,period_ns,1.111
snoop_filter_900,power_mw,170.677
snoop_filter_900,setup_slack_ns,0.087762
snoop_filter_900,synth_cells,20193
snoop_filter_900,timed_endpoints,30841
snoop_filter_900,wire_length_um,518920
snoop_filter_w256,bench_lookups_per_cycle,3.107
snoop_filter_w256,bench_lookups_per_cycle_wide_pool,0.055
snoop_filter_w256,bench_max_bank_latency_cycles,8
snoop_filter_w256,bench_workload_window_end_ns,9332.5
snoop_filter_w256,bench_workload_window_start_ns,4332.5
snoop_filter_w256,cell_area_um2,5157.46
snoop_filter_w256,core_area_um2,94094.5
snoop_filter_w256,die_area_um2,94094.5
snoop_filter_w256,excepted_endpoints,3712
snoop_filter_w256,exceptions,11
snoop_filter_w256,hold_slack_ns,0.004523
snoop_filter_w256,max_delays_ns,1.25
snoop_filter_w256,period_ns,1.25
snoop_filter_w256,power_mw,113.017
snoop_filter_w256,setup_slack_ns,0.122262
snoop_filter_w256,synth_cells,20193
snoop_filter_w256,timed_endpoints,30841
snoop_filter_w256,wire_length_um,518920
snoop_filter_w256_900,bench_lookups_per_cycle,3.107
snoop_filter_w256_900,bench_lookups_per_cycle_wide_pool,0.055
snoop_filter_w256_900,bench_max_bank_latency_cycles,8
snoop_filter_w256_900,bench_workload_window_end_ns,9332.5
snoop_filter_w256_900,bench_workload_window_start_ns,4332.5
snoop_filter_w256_900,cell_area_um2,5157.46
snoop_filter_w256_900,core_area_um2,94094.5
snoop_filter_w256_900,die_area_um2,94094.5
snoop_filter_w256_900,excepted_endpoints,3712
snoop_filter_w256_900,exceptions,11
snoop_filter_w256_900,hold_slack_ns,0.004523
snoop_filter_w256_900,max_delays_ns,1.111
snoop_filter_w256_900,period_ns,1.111
snoop_filter_w256_900,power_mw,126.96
snoop_filter_w256_900,setup_slack_ns,0.087762
snoop_filter_w256_900,synth_cells,20193
snoop_filter_w256_900,timed_endpoints,30841
snoop_filter_w256_900,wire_length_um,518920
