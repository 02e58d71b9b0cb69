name,figure,value
bpr_engine,bench_engine_pair_cycles,184
bpr_engine,cell_area_um2,9866.91
bpr_engine,core_area_um2,27324.8
bpr_engine,die_area_um2,28784
bpr_engine,excepted_endpoints,0
bpr_engine,exceptions,2
bpr_engine,hold_slack_ns,0.002542
bpr_engine,period_ns,0.741
bpr_engine,power_mw,78.5333
bpr_engine,setup_slack_ns,0.015715
bpr_engine,synth_cells,54436
bpr_engine,timed_endpoints,51818
bpr_engine,wire_length_um,409934
