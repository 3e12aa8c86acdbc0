name,figure,value
sf_bank,bench_lookups_per_cycle,3.107
sf_bank,bench_lookups_per_cycle_wide_pool,0.055
sf_bank,bench_max_bank_latency_cycles,8
sf_bank,bench_workload_window_end_ns,9332.5
sf_bank,bench_workload_window_start_ns,4332.5
sf_bank,cell_area_um2,2682.78
sf_bank,core_area_um2,8721.01
sf_bank,die_area_um2,8721.01
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.006196
sf_bank,period_ns,1.25
sf_bank,power_mw,18.2676
sf_bank,setup_slack_ns,0.096422
sf_bank,synth_cells,15440
sf_bank,timed_endpoints,16562
sf_bank,wire_length_um,121386
sf_bank_900,bench_lookups_per_cycle,3.107
sf_bank_900,bench_lookups_per_cycle_wide_pool,0.055
sf_bank_900,bench_max_bank_latency_cycles,8
sf_bank_900,bench_workload_window_end_ns,9332.5
sf_bank_900,bench_workload_window_start_ns,4332.5
sf_bank_900,cell_area_um2,2682.78
sf_bank_900,core_area_um2,8721.01
sf_bank_900,die_area_um2,8721.01
sf_bank_900,excepted_endpoints,0
sf_bank_900,exceptions,2
sf_bank_900,hold_slack_ns,0.006196
sf_bank_900,period_ns,1.111
sf_bank_900,power_mw,20.4945
sf_bank_900,setup_slack_ns,0.080027
sf_bank_900,synth_cells,15440
sf_bank_900,timed_endpoints,16562
sf_bank_900,wire_length_um,121386
sf_bank_w256,bench_lookups_per_cycle,3.107
sf_bank_w256,bench_lookups_per_cycle_wide_pool,0.055
sf_bank_w256,bench_max_bank_latency_cycles,8
sf_bank_w256,bench_workload_window_end_ns,9332.5
sf_bank_w256,bench_workload_window_start_ns,4332.5
sf_bank_w256,cell_area_um2,2589.57
sf_bank_w256,core_area_um2,8721.01
sf_bank_w256,die_area_um2,8721.01
sf_bank_w256,excepted_endpoints,0
sf_bank_w256,exceptions,2
sf_bank_w256,hold_slack_ns,0.006254
sf_bank_w256,period_ns,1.25
sf_bank_w256,power_mw,13.3296
sf_bank_w256,setup_slack_ns,0.085448
sf_bank_w256,synth_cells,15555
sf_bank_w256,timed_endpoints,16172
sf_bank_w256,wire_length_um,100336
sf_bank_w256_900,bench_lookups_per_cycle,3.107
sf_bank_w256_900,bench_lookups_per_cycle_wide_pool,0.055
sf_bank_w256_900,bench_max_bank_latency_cycles,8
sf_bank_w256_900,bench_workload_window_end_ns,9332.5
sf_bank_w256_900,bench_workload_window_start_ns,4332.5
sf_bank_w256_900,cell_area_um2,2589.57
sf_bank_w256_900,core_area_um2,8721.01
sf_bank_w256_900,die_area_um2,8721.01
sf_bank_w256_900,excepted_endpoints,0
sf_bank_w256_900,exceptions,2
sf_bank_w256_900,hold_slack_ns,0.006254
sf_bank_w256_900,period_ns,1.111
sf_bank_w256_900,power_mw,14.9758
sf_bank_w256_900,setup_slack_ns,0.071448
sf_bank_w256_900,synth_cells,15555
sf_bank_w256_900,timed_endpoints,16172
sf_bank_w256_900,wire_length_um,100336
snoop_filter,bench_lookups_per_cycle,3.107
snoop_filter,bench_lookups_per_cycle_wide_pool,0.055
snoop_filter,bench_max_bank_latency_cycles,8
snoop_filter,bench_workload_window_end_ns,9332.5
snoop_filter,bench_workload_window_start_ns,4332.5
snoop_filter,cell_area_um2,5809.34
snoop_filter,core_area_um2,94094.5
snoop_filter,die_area_um2,94094.5
snoop_filter,excepted_endpoints,3720
snoop_filter,exceptions,11
snoop_filter,hold_slack_ns,0.004055
snoop_filter,max_delays_ns,1.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,152.864
snoop_filter,setup_slack_ns,0.11656
snoop_filter,synth_cells,22459
snoop_filter,timed_endpoints,35247
snoop_filter,wire_length_um,561922
snoop_filter_900,bench_lookups_per_cycle,3.107
snoop_filter_900,bench_lookups_per_cycle_wide_pool,0.055
snoop_filter_900,bench_max_bank_latency_cycles,8
snoop_filter_900,bench_workload_window_end_ns,9332.5
snoop_filter_900,bench_workload_window_start_ns,4332.5
snoop_filter_900,cell_area_um2,5809.34
snoop_filter_900,core_area_um2,94094.5
snoop_filter_900,die_area_um2,94094.5
snoop_filter_900,excepted_endpoints,3720
snoop_filter_900,exceptions,11
snoop_filter_900,hold_slack_ns,0.004055
snoop_filter_900,max_delays_ns,1.111
snoop_filter_900,period_ns,1.111
snoop_filter_900,power_mw,171.495
snoop_filter_900,setup_slack_ns,0.04706
snoop_filter_900,synth_cells,22459
snoop_filter_900,timed_endpoints,35247
snoop_filter_900,wire_length_um,561922
snoop_filter_w256,bench_lookups_per_cycle,3.107
snoop_filter_w256,bench_lookups_per_cycle_wide_pool,0.055
snoop_filter_w256,bench_max_bank_latency_cycles,8
snoop_filter_w256,bench_workload_window_end_ns,9332.5
snoop_filter_w256,bench_workload_window_start_ns,4332.5
snoop_filter_w256,cell_area_um2,5809.34
snoop_filter_w256,core_area_um2,94094.5
snoop_filter_w256,die_area_um2,94094.5
snoop_filter_w256,excepted_endpoints,3720
snoop_filter_w256,exceptions,11
snoop_filter_w256,hold_slack_ns,0.004236
snoop_filter_w256,max_delays_ns,1.25
snoop_filter_w256,period_ns,1.25
snoop_filter_w256,power_mw,113.359
snoop_filter_w256,setup_slack_ns,0.116649
snoop_filter_w256,synth_cells,22459
snoop_filter_w256,timed_endpoints,35247
snoop_filter_w256,wire_length_um,561922
snoop_filter_w256_900,bench_lookups_per_cycle,3.107
snoop_filter_w256_900,bench_lookups_per_cycle_wide_pool,0.055
snoop_filter_w256_900,bench_max_bank_latency_cycles,8
snoop_filter_w256_900,bench_workload_window_end_ns,9332.5
snoop_filter_w256_900,bench_workload_window_start_ns,4332.5
snoop_filter_w256_900,cell_area_um2,5809.34
snoop_filter_w256_900,core_area_um2,94094.5
snoop_filter_w256_900,die_area_um2,94094.5
snoop_filter_w256_900,excepted_endpoints,3720
snoop_filter_w256_900,exceptions,11
snoop_filter_w256_900,hold_slack_ns,0.004236
snoop_filter_w256_900,max_delays_ns,1.111
snoop_filter_w256_900,period_ns,1.111
snoop_filter_w256_900,power_mw,127.344
snoop_filter_w256_900,setup_slack_ns,0.047149
snoop_filter_w256_900,synth_cells,22459
snoop_filter_w256_900,timed_endpoints,35247
snoop_filter_w256_900,wire_length_um,561922
