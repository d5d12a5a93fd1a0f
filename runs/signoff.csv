name,figure,value
ppr_channel,bench_analysis_records_per_kcycle,511
ppr_channel,bench_compare_bursts_per_kcycle,1000
ppr_channel,bench_cycles,160531
ppr_channel,bench_workload_from_ns,5661.3
ppr_channel,bench_workload_to_ns,35060.3
ppr_channel,cell_area_um2,3796.49
ppr_channel,core_area_um2,6856.8
ppr_channel,die_area_um2,7022.89
ppr_channel,excepted_endpoints,132
ppr_channel,exceptions,16
ppr_channel,hold_slack_ns,0.003498
ppr_channel,max_delays_ns,0.943
ppr_channel,period_ns,0.943
ppr_channel,power_mw,25.4412
ppr_channel,setup_slack_ns,0.007452
ppr_channel,synth_cells,21807
ppr_channel,timed_endpoints,18572
ppr_channel,wire_length_um,148188
