name,figure,value
oqe_engine,bench_queries_per_kcycle,1000
oqe_engine,bench_query_latency_cycles,10
oqe_engine,cell_area_um2,2535.8
oqe_engine,core_area_um2,79709
oqe_engine,die_area_um2,80575.4
oqe_engine,excepted_endpoints,722
oqe_engine,exceptions,12
oqe_engine,hold_slack_ns,0.010327
oqe_engine,max_delays_ns,10.943
oqe_engine,period_ns,0.943
oqe_engine,power_mw,48.0629
oqe_engine,setup_slack_ns,0.049189
oqe_engine,synth_cells,12177
oqe_engine,timed_endpoints,17047
oqe_engine,wire_length_um,229913
oqe_engine_eco,bench_queries_per_kcycle,1000
oqe_engine_eco,bench_query_latency_cycles,10
oqe_engine_eco,cell_area_um2,2537.75
oqe_engine_eco,core_area_um2,79709
oqe_engine_eco,die_area_um2,80575.4
oqe_engine_eco,excepted_endpoints,722
oqe_engine_eco,exceptions,12
oqe_engine_eco,hold_slack_ns,0.010331
oqe_engine_eco,max_delays_ns,10.943
oqe_engine_eco,period_ns,0.943
oqe_engine_eco,power_mw,48.0793
oqe_engine_eco,setup_slack_ns,0.049783
oqe_engine_eco,synth_cells,12177
oqe_engine_eco,timed_endpoints,17047
oqe_engine_eco,wire_length_um,229924
oqe_engine_lkg,bench_queries_per_kcycle,1000
oqe_engine_lkg,bench_query_latency_cycles,10
oqe_engine_lkg,cell_area_um2,2497.12
oqe_engine_lkg,core_area_um2,78163.7
oqe_engine_lkg,die_area_um2,79013.3
oqe_engine_lkg,excepted_endpoints,722
oqe_engine_lkg,exceptions,12
oqe_engine_lkg,hold_slack_ns,0.009762
oqe_engine_lkg,max_delays_ns,10.943
oqe_engine_lkg,period_ns,0.943
oqe_engine_lkg,power_mw,42.4006
oqe_engine_lkg,setup_slack_ns,0.035817
oqe_engine_lkg,synth_cells,11869
oqe_engine_lkg,timed_endpoints,17055
oqe_engine_lkg,wire_length_um,223515
oqe_slice,bench_queries_per_kcycle,1000
oqe_slice,bench_query_latency_cycles,10
oqe_slice,cell_area_um2,3093.93
oqe_slice,core_area_um2,16155.8
oqe_slice,die_area_um2,16759.9
oqe_slice,excepted_endpoints,1088
oqe_slice,exceptions,12
oqe_slice,hold_slack_ns,0.004848
oqe_slice,max_delays_ns,4.715
oqe_slice,period_ns,0.943
oqe_slice,power_mw,10.7382
oqe_slice,setup_slack_ns,0.015187
oqe_slice,synth_cells,19412
oqe_slice,timed_endpoints,13740
oqe_slice,wire_length_um,165430
oqe_slice_lkg,bench_queries_per_kcycle,1000
oqe_slice_lkg,bench_query_latency_cycles,10
oqe_slice_lkg,cell_area_um2,2923.28
oqe_slice_lkg,core_area_um2,15777.9
oqe_slice_lkg,die_area_um2,16377.8
oqe_slice_lkg,excepted_endpoints,1080
oqe_slice_lkg,exceptions,12
oqe_slice_lkg,hold_slack_ns,0.009349
oqe_slice_lkg,max_delays_ns,4.715
oqe_slice_lkg,period_ns,0.943
oqe_slice_lkg,power_mw,9.39408
oqe_slice_lkg,setup_slack_ns,0.010894
oqe_slice_lkg,synth_cells,17161
oqe_slice_lkg,timed_endpoints,13766
oqe_slice_lkg,wire_length_um,157685
