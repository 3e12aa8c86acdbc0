name,figure,value
sf_bank,bench_lookups_per_cycle,3.079
sf_bank,bench_lookups_per_cycle_wide_pool,0.064
sf_bank,bench_max_bank_latency_cycles,8
sf_bank,bench_workload_window_end_ns,9290
sf_bank,bench_workload_window_start_ns,4290
sf_bank,cell_area_um2,2649.27
sf_bank,core_area_um2,8721.01
sf_bank,die_area_um2,8721.01
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.006449
sf_bank,period_ns,1.25
sf_bank,power_mw,18.3908
sf_bank,setup_slack_ns,0.090131
sf_bank,synth_cells,15438
sf_bank,timed_endpoints,16628
sf_bank,wire_length_um,119220
snoop_filter,bench_lookups_per_cycle,3.079
snoop_filter,bench_lookups_per_cycle_wide_pool,0.064
snoop_filter,bench_max_bank_latency_cycles,8
snoop_filter,bench_workload_window_end_ns,9290
snoop_filter,bench_workload_window_start_ns,4290
snoop_filter,cell_area_um2,5202.71
snoop_filter,core_area_um2,94094.5
snoop_filter,die_area_um2,94094.5
snoop_filter,excepted_endpoints,3708
snoop_filter,exceptions,11
snoop_filter,hold_slack_ns,0.003995
snoop_filter,max_delays_ns,1.25
snoop_filter,period_ns,1.25
snoop_filter,power_mw,154.757
snoop_filter,setup_slack_ns,0.116143
snoop_filter,synth_cells,19961
snoop_filter,timed_endpoints,31015
snoop_filter,wire_length_um,548186
snoop_filter-hold,bench_lookups_per_cycle,3.079
snoop_filter-hold,bench_lookups_per_cycle_wide_pool,0.064
snoop_filter-hold,bench_max_bank_latency_cycles,8
snoop_filter-hold,bench_workload_window_end_ns,9290
snoop_filter-hold,bench_workload_window_start_ns,4290
snoop_filter-hold,cell_area_um2,5202.71
snoop_filter-hold,core_area_um2,94094.5
snoop_filter-hold,die_area_um2,94094.5
snoop_filter-hold,excepted_endpoints,3712
snoop_filter-hold,exceptions,11
snoop_filter-hold,hold_slack_ns,0.003785
snoop_filter-hold,max_delays_ns,1.25
snoop_filter-hold,period_ns,1.25
snoop_filter-hold,power_mw,153.269
snoop_filter-hold,setup_slack_ns,0.115673
snoop_filter-hold,synth_cells,19970
snoop_filter-hold,timed_endpoints,30955
snoop_filter-hold,wire_length_um,548361
