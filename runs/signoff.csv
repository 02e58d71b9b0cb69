name,figure,value
bpr_engine,bench_engine_pair_cycles,184
bpr_engine,cell_area_um2,9866.91
bpr_engine,core_area_um2,27324.8
bpr_engine,die_area_um2,28784
bpr_engine,excepted_endpoints,0
bpr_engine,exceptions,1
bpr_engine,hold_slack_ns,0.002542
bpr_engine,period_ns,0.741
bpr_engine,power_mw,78.5333
bpr_engine,setup_slack_ns,0.015715
bpr_engine,synth_cells,54436
bpr_engine,timed_endpoints,64123
bpr_engine,wire_length_um,409934
bpr_engine_eco,bench_engine_pair_cycles,184
bpr_engine_eco,cell_area_um2,9886.35
bpr_engine_eco,core_area_um2,27324.8
bpr_engine_eco,die_area_um2,28784
bpr_engine_eco,excepted_endpoints,0
bpr_engine_eco,exceptions,1
bpr_engine_eco,hold_slack_ns,0.006196
bpr_engine_eco,period_ns,0.714
bpr_engine_eco,power_mw,80.9879
bpr_engine_eco,setup_slack_ns,0.011728
bpr_engine_eco,synth_cells,54436
bpr_engine_eco,timed_endpoints,64123
bpr_engine_eco,wire_length_um,410087
bpr_top,bench_cycles,13685
bpr_top,bench_pair_cycles,179.29
bpr_top,bench_samples_per_cycle,2
bpr_top,bench_system_cycles_per_candidate,53.46
bpr_top,bench_workload_end_ns,10184.7
bpr_top,bench_workload_start_ns,63.6
bpr_top,cell_area_um2,5270.55
bpr_top,core_area_um2,218995
bpr_top,die_area_um2,223140
bpr_top,excepted_endpoints,2213
bpr_top,exceptions,16
bpr_top,hold_slack_ns,0.008251
bpr_top,max_delays_ns,10.741
bpr_top,pair_cycles_over_plan,-4.71
bpr_top,period_ns,0.741
bpr_top,power_mw,401.14
bpr_top,setup_slack_ns,0.011565
bpr_top,synth_cells,22463
bpr_top,timed_endpoints,39131
bpr_top,wire_length_um,845592
bpr_top_eco,bench_cycles,13685
bpr_top_eco,bench_pair_cycles,179.29
bpr_top_eco,bench_samples_per_cycle,2
bpr_top_eco,bench_system_cycles_per_candidate,53.46
bpr_top_eco,bench_workload_end_ns,10184.7
bpr_top_eco,bench_workload_start_ns,63.6
bpr_top_eco,cell_area_um2,5270.58
bpr_top_eco,core_area_um2,218995
bpr_top_eco,die_area_um2,223140
bpr_top_eco,excepted_endpoints,2213
bpr_top_eco,exceptions,16
bpr_top_eco,hold_slack_ns,0.008225
bpr_top_eco,max_delays_ns,11.455
bpr_top_eco,pair_cycles_over_plan,-4.71
bpr_top_eco,period_ns,0.714
bpr_top_eco,power_mw,412.683
bpr_top_eco,setup_slack_ns,0.008796
bpr_top_eco,synth_cells,22463
bpr_top_eco,timed_endpoints,39131
bpr_top_eco,wire_length_um,845593
