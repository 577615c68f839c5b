name,figure,value
weaver_bank,bench_bist_cycles,5228
weaver_bank,bench_conflict_lines_per_kcycle,873
weaver_bank,bench_cycles,5840
weaver_bank,bench_hit_latency_cycles,12
weaver_bank,bench_lines_per_kcycle,986
weaver_bank,bench_victim_one_ahead_offset_core0,5
weaver_bank,bench_victim_one_ahead_offset_core6,4
weaver_bank,bench_workload_window_end_ns,5439
weaver_bank,bench_workload_window_start_ns,1687
weaver_bank,cell_area_um2,4997.24
weaver_bank,core_area_um2,20715.3
weaver_bank,die_area_um2,21288.2
weaver_bank,excepted_endpoints,0
weaver_bank,exceptions,4
weaver_bank,hold_slack_ns,0.001039
weaver_bank,period_ns,0.938
weaver_bank,power_mw,53.9869
weaver_bank,setup_slack_ns,0.001461
weaver_bank,synth_cells,22890
weaver_bank,timed_endpoints,41802
weaver_bank,wire_length_um,273306
weaver_gc,bench_bist_cycles,5204
weaver_gc,bench_conflict_lines_per_kcycle,933
weaver_gc,bench_cycles,5734
weaver_gc,bench_hit_latency_cycles,10
weaver_gc,bench_lines_per_kcycle,1000
weaver_gc,bench_workload_window_end_ns,5279
weaver_gc,bench_workload_window_start_ns,1527
weaver_gc,cell_area_um2,6147.9
weaver_gc,core_area_um2,131818
weaver_gc,die_area_um2,135788
weaver_gc,excepted_endpoints,192
weaver_gc,exceptions,6
weaver_gc,hold_slack_ns,-0.100869
weaver_gc,period_ns,0.938
weaver_gc,power_mw,36.7068
weaver_gc,setup_slack_ns,-0.235447
weaver_gc,synth_cells,25695
weaver_gc,timed_endpoints,47988
weaver_gc,wire_length_um,1.24266e+06
