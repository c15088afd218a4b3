name,figure,value
prairie_cmb,bench_cycles_per_token,16.643
prairie_cmb,bench_first_word_cycles,18
prairie_cmb,bench_workload_end_ns,6079.3
prairie_cmb,bench_workload_start_ns,398.7
prairie_cmb,cell_area_um2,9100.38
prairie_cmb,core_area_um2,29814.4
prairie_cmb,die_area_um2,31334.7
prairie_cmb,excepted_endpoints,236
prairie_cmb,exceptions,14
prairie_cmb,hold_slack_ns,0.006335
prairie_cmb,max_delays_ns,0.666667
prairie_cmb,period_ns,0.666667
prairie_cmb,power_mw,154.53
prairie_cmb,setup_slack_ns,0.008687
prairie_cmb,synth_cells,52159
prairie_cmb,timed_endpoints,46516
prairie_cmb,wire_length_um,420389
