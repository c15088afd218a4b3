name,figure,value
prairie_cmb,bench_cycles_per_token,16.643
prairie_cmb,bench_first_word_cycles,18
prairie_cmb,bench_workload_end_ns,6079.3
prairie_cmb,bench_workload_start_ns,398.7
prairie_cmb,cell_area_um2,8675.07
prairie_cmb,core_area_um2,29814.4
prairie_cmb,die_area_um2,31334.7
prairie_cmb,excepted_endpoints,236
prairie_cmb,exceptions,14
prairie_cmb,hold_slack_ns,0.007174
prairie_cmb,max_delays_ns,0.666667
prairie_cmb,period_ns,0.666667
prairie_cmb,power_mw,149.239
prairie_cmb,setup_slack_ns,0.038669
prairie_cmb,synth_cells,47378
prairie_cmb,timed_endpoints,47066
prairie_cmb,wire_length_um,412326
prairie_cmb_1600,bench_cycles_per_token,16.643
prairie_cmb_1600,bench_first_word_cycles,18
prairie_cmb_1600,bench_workload_end_ns,5701.9
prairie_cmb_1600,bench_workload_start_ns,376.2
prairie_cmb_1600,cell_area_um2,8675.07
prairie_cmb_1600,core_area_um2,29814.4
prairie_cmb_1600,die_area_um2,31334.7
prairie_cmb_1600,excepted_endpoints,236
prairie_cmb_1600,exceptions,14
prairie_cmb_1600,hold_slack_ns,0.007174
prairie_cmb_1600,max_delays_ns,0.625
prairie_cmb_1600,period_ns,0.625
prairie_cmb_1600,power_mw,159.19
prairie_cmb_1600,setup_slack_ns,0.011064
prairie_cmb_1600,synth_cells,47378
prairie_cmb_1600,timed_endpoints,47066
prairie_cmb_1600,wire_length_um,412326
prairie_cmb_compact,bench_cycles_per_token,16.643
prairie_cmb_compact,bench_first_word_cycles,18
prairie_cmb_compact,bench_workload_end_ns,6079.3
prairie_cmb_compact,bench_workload_start_ns,398.7
prairie_cmb_compact,cell_area_um2,8680.38
prairie_cmb_compact,core_area_um2,26729.5
prairie_cmb_compact,die_area_um2,28170
prairie_cmb_compact,excepted_endpoints,236
prairie_cmb_compact,exceptions,14
prairie_cmb_compact,hold_slack_ns,0.006825
prairie_cmb_compact,max_delays_ns,0.666667
prairie_cmb_compact,period_ns,0.666667
prairie_cmb_compact,power_mw,148.836
prairie_cmb_compact,setup_slack_ns,0.04614
prairie_cmb_compact,synth_cells,47378
prairie_cmb_compact,timed_endpoints,47094
prairie_cmb_compact,wire_length_um,410055
prairie_cmb_compact_1600,bench_cycles_per_token,16.643
prairie_cmb_compact_1600,bench_first_word_cycles,18
prairie_cmb_compact_1600,bench_workload_end_ns,5701.9
prairie_cmb_compact_1600,bench_workload_start_ns,376.2
prairie_cmb_compact_1600,cell_area_um2,8680.38
prairie_cmb_compact_1600,core_area_um2,26729.5
prairie_cmb_compact_1600,die_area_um2,28170
prairie_cmb_compact_1600,excepted_endpoints,236
prairie_cmb_compact_1600,exceptions,14
prairie_cmb_compact_1600,hold_slack_ns,0.006825
prairie_cmb_compact_1600,max_delays_ns,0.625
prairie_cmb_compact_1600,period_ns,0.625
prairie_cmb_compact_1600,power_mw,158.76
prairie_cmb_compact_1600,setup_slack_ns,0.011096
prairie_cmb_compact_1600,synth_cells,47378
prairie_cmb_compact_1600,timed_endpoints,47094
prairie_cmb_compact_1600,wire_length_um,410055
