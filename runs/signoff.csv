name,figure,value
kloten_ecc,bench_clean_latency_cycles,7
kloten_ecc,bench_codewords_per_kcycle,1000
kloten_ecc,bench_cycles,71479
kloten_ecc,bench_search_cycles,4656
kloten_ecc,bench_trial_lanes,2
kloten_ecc,bench_workload_end_ns,58158
kloten_ecc,bench_workload_start_ns,51041
kloten_ecc,cell_area_um2,11848.8
kloten_ecc,core_area_um2,43034.2
kloten_ecc,die_area_um2,43953.9
kloten_ecc,excepted_endpoints,5076
kloten_ecc,exceptions,14
kloten_ecc,hold_slack_ns,0.010244
kloten_ecc,max_delays_ns,22.667
kloten_ecc,period_ns,0.889
kloten_ecc,power_mw,103.306
kloten_ecc,search_overhead_cycles,48
kloten_ecc,setup_slack_ns,0.026316
kloten_ecc,synth_cells,71035
kloten_ecc,timed_endpoints,66478
kloten_ecc,wire_length_um,1.11032e+06
kloten_ecc_eco1,bench_clean_latency_cycles,7
kloten_ecc_eco1,bench_codewords_per_kcycle,1000
kloten_ecc_eco1,bench_cycles,71479
kloten_ecc_eco1,bench_search_cycles,4656
kloten_ecc_eco1,bench_trial_lanes,2
kloten_ecc_eco1,bench_workload_end_ns,58158
kloten_ecc_eco1,bench_workload_start_ns,51041
kloten_ecc_eco1,cell_area_um2,11848.8
kloten_ecc_eco1,core_area_um2,43034.2
kloten_ecc_eco1,die_area_um2,43953.9
kloten_ecc_eco1,excepted_endpoints,5088
kloten_ecc_eco1,exceptions,14
kloten_ecc_eco1,hold_slack_ns,0.009769
kloten_ecc_eco1,max_delays_ns,22.667
kloten_ecc_eco1,period_ns,0.889
kloten_ecc_eco1,power_mw,103.364
kloten_ecc_eco1,search_overhead_cycles,48
kloten_ecc_eco1,setup_slack_ns,0.036582
kloten_ecc_eco1,synth_cells,71064
kloten_ecc_eco1,timed_endpoints,66484
kloten_ecc_eco1,wire_length_um,1.11465e+06
