name,figure,value
dampier_ppr,bench_analysis_records_per_kcycle,511
dampier_ppr,bench_compare_bursts_per_kcycle,1000
dampier_ppr,bench_cycles,160531
dampier_ppr,bench_workload_from_ns,5661.3
dampier_ppr,bench_workload_to_ns,35060.3
dampier_ppr,cell_area_um2,5118.91
dampier_ppr,core_area_um2,78083.2
dampier_ppr,die_area_um2,79820.5
dampier_ppr,excepted_endpoints,1350
dampier_ppr,exceptions,19
dampier_ppr,hold_slack_ns,0.006069
dampier_ppr,max_delays_ns,1.413
dampier_ppr,period_ns,0.943
dampier_ppr,power_mw,123.998
dampier_ppr,setup_slack_ns,0.0051
dampier_ppr,synth_cells,27037
dampier_ppr,timed_endpoints,28998
dampier_ppr,wire_length_um,597989
ppr_channel,bench_analysis_records_per_kcycle,511
ppr_channel,bench_compare_bursts_per_kcycle,1000
ppr_channel,bench_cycles,160531
ppr_channel,bench_workload_from_ns,5661.3
ppr_channel,bench_workload_to_ns,35060.3
ppr_channel,cell_area_um2,3741.93
ppr_channel,core_area_um2,6856.8
ppr_channel,die_area_um2,7022.89
ppr_channel,excepted_endpoints,134
ppr_channel,exceptions,17
ppr_channel,hold_slack_ns,0.006532
ppr_channel,max_delays_ns,0.943
ppr_channel,period_ns,0.943
ppr_channel,power_mw,23.5207
ppr_channel,setup_slack_ns,0.032333
ppr_channel,synth_cells,21793
ppr_channel,timed_endpoints,18559
ppr_channel,wire_length_um,134302
