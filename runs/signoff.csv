name,figure,value
mvm_partition-base,bench_cycles,16550
mvm_partition-base,bench_rows_per_kcycle,7983.7
mvm_partition-base,bench_window_end_ns,18327.1
mvm_partition-base,bench_window_start_ns,7217.1
mvm_partition-base,cell_area_um2,6041.46
mvm_partition-base,core_area_um2,23783.4
mvm_partition-base,die_area_um2,24480.4
mvm_partition-base,excepted_endpoints,0
mvm_partition-base,exceptions,1
mvm_partition-base,hold_slack_ns,0.007845
mvm_partition-base,period_ns,1.111
mvm_partition-base,power_mw,57.0355
mvm_partition-base,setup_slack_ns,0.028333
mvm_partition-base,synth_cells,29766
mvm_partition-base,timed_endpoints,33226
mvm_partition-base,wire_length_um,395729
mvm_partition-narrow,bench_cycles,16550
mvm_partition-narrow,bench_rows_per_kcycle,7983.7
mvm_partition-narrow,bench_window_end_ns,18327.1
mvm_partition-narrow,bench_window_start_ns,7217.1
mvm_partition-narrow,cell_area_um2,6017.69
mvm_partition-narrow,core_area_um2,22422.9
mvm_partition-narrow,die_area_um2,23094.7
mvm_partition-narrow,excepted_endpoints,0
mvm_partition-narrow,exceptions,1
mvm_partition-narrow,hold_slack_ns,0.003908
mvm_partition-narrow,period_ns,1.111
mvm_partition-narrow,power_mw,57.0574
mvm_partition-narrow,setup_slack_ns,0.025183
mvm_partition-narrow,synth_cells,29766
mvm_partition-narrow,timed_endpoints,33226
mvm_partition-narrow,wire_length_um,397147
mvm_top-base,bench_cycles,16550
mvm_top-base,bench_rows_per_kcycle,7983.7
mvm_top-base,bench_window_end_ns,18327.1
mvm_top-base,bench_window_start_ns,7217.1
mvm_top-base,cell_area_um2,8452.97
mvm_top-base,core_area_um2,219425
mvm_top-base,die_area_um2,221850
mvm_top-base,excepted_endpoints,76
mvm_top-base,exceptions,7
mvm_top-base,hold_slack_ns,-0.107079
mvm_top-base,max_delays_ns,10
mvm_top-base,period_ns,1.111
mvm_top-base,power_mw,492.369
mvm_top-base,setup_slack_ns,-0.116324
mvm_top-base,synth_cells,29525
mvm_top-base,timed_endpoints,51432
mvm_top-base,wire_length_um,1.61304e+06
