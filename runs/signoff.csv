name,figure,value
kloten_ecc,bench_clean_latency_cycles,7
kloten_ecc,bench_codewords_per_kcycle,1000
kloten_ecc,bench_cycles,73527
kloten_ecc,bench_search_cycles,4656
kloten_ecc,bench_trial_lanes,2
kloten_ecc,bench_workload_end_ns,59979
kloten_ecc,bench_workload_start_ns,52862
kloten_ecc,cell_area_um2,11091.7
kloten_ecc,core_area_um2,43034.2
kloten_ecc,die_area_um2,43953.9
kloten_ecc,excepted_endpoints,2960
kloten_ecc,exceptions,14
kloten_ecc,hold_slack_ns,0.006255
kloten_ecc,max_delays_ns,22.667
kloten_ecc,period_ns,0.889
kloten_ecc,power_mw,64.1544
kloten_ecc,search_overhead_cycles,48
kloten_ecc,setup_slack_ns,0.117521
kloten_ecc,standard_cell_power_mw,29.0091
kloten_ecc,synth_cells,62525
kloten_ecc,timed_endpoints,64780
kloten_ecc,wire_length_um,845993
kloten_ecc_1250,bench_clean_latency_cycles,7
kloten_ecc_1250,bench_codewords_per_kcycle,1000
kloten_ecc_1250,bench_cycles,73537
kloten_ecc_1250,bench_search_cycles,4656
kloten_ecc_1250,bench_trial_lanes,2
kloten_ecc_1250,bench_workload_duty_pct,96
kloten_ecc_1250,bench_workload_end_ns,54130
kloten_ecc_1250,bench_workload_searches,1
kloten_ecc_1250,bench_workload_start_ns,47730
kloten_ecc_1250,cell_area_um2,11091.7
kloten_ecc_1250,core_area_um2,43034.2
kloten_ecc_1250,die_area_um2,43953.9
kloten_ecc_1250,excepted_endpoints,2960
kloten_ecc_1250,exceptions,14
kloten_ecc_1250,hold_slack_ns,0.006255
kloten_ecc_1250,max_delays_ns,22.4
kloten_ecc_1250,period_ns,0.8
kloten_ecc_1250,power_mw,75.0407
kloten_ecc_1250,search_overhead_cycles,48
kloten_ecc_1250,setup_slack_ns,0.028521
kloten_ecc_1250,standard_cell_power_mw,36.0864
kloten_ecc_1250,synth_cells,62525
kloten_ecc_1250,timed_endpoints,64780
kloten_ecc_1250,wire_length_um,845993
kloten_ecc_2k,bench_clean_latency_cycles,7
kloten_ecc_2k,bench_codewords_per_kcycle,1000
kloten_ecc_2k,bench_commit_lead_cycles,9
kloten_ecc_2k,bench_cycles,87941
kloten_ecc_2k,bench_search_cycles,4656
kloten_ecc_2k,bench_trial_lanes,4
kloten_ecc_2k,bench_workload_end_ns,72793
kloten_ecc_2k,bench_workload_start_ns,65676
kloten_ecc_2k,cell_area_um2,12162.2
kloten_ecc_2k,core_area_um2,56897
kloten_ecc_2k,die_area_um2,57953.8
kloten_ecc_2k,excepted_endpoints,2978
kloten_ecc_2k,exceptions,14
kloten_ecc_2k,hold_slack_ns,0.007044
kloten_ecc_2k,max_delays_ns,22.667
kloten_ecc_2k,period_ns,0.889
kloten_ecc_2k,power_mw,81.0913
kloten_ecc_2k,search_overhead_cycles,48
kloten_ecc_2k,setup_slack_ns,0.112165
kloten_ecc_2k,standard_cell_power_mw,30.093
kloten_ecc_2k,synth_cells,68102
kloten_ecc_2k,timed_endpoints,70096
kloten_ecc_2k,wire_length_um,1.05343e+06
kloten_ecc_2k_1250,bench_clean_latency_cycles,7
kloten_ecc_2k_1250,bench_codewords_per_kcycle,1000
kloten_ecc_2k_1250,bench_commit_lead_cycles,9
kloten_ecc_2k_1250,bench_cycles,87951
kloten_ecc_2k_1250,bench_search_cycles,4656
kloten_ecc_2k_1250,bench_trial_lanes,4
kloten_ecc_2k_1250,bench_workload_duty_pct,96
kloten_ecc_2k_1250,bench_workload_end_ns,65662
kloten_ecc_2k_1250,bench_workload_searches,1
kloten_ecc_2k_1250,bench_workload_start_ns,59262
kloten_ecc_2k_1250,cell_area_um2,12162.2
kloten_ecc_2k_1250,core_area_um2,56897
kloten_ecc_2k_1250,die_area_um2,57953.8
kloten_ecc_2k_1250,excepted_endpoints,2978
kloten_ecc_2k_1250,exceptions,14
kloten_ecc_2k_1250,hold_slack_ns,0.007044
kloten_ecc_2k_1250,max_delays_ns,22.4
kloten_ecc_2k_1250,period_ns,0.8
kloten_ecc_2k_1250,power_mw,94.2482
kloten_ecc_2k_1250,search_overhead_cycles,48
kloten_ecc_2k_1250,setup_slack_ns,0.023165
kloten_ecc_2k_1250,standard_cell_power_mw,37.675
kloten_ecc_2k_1250,synth_cells,68102
kloten_ecc_2k_1250,timed_endpoints,70096
kloten_ecc_2k_1250,wire_length_um,1.05343e+06
kloten_ecc_c,bench_clean_latency_cycles,7
kloten_ecc_c,bench_codewords_per_kcycle,1000
kloten_ecc_c,bench_cycles,73527
kloten_ecc_c,bench_search_cycles,4656
kloten_ecc_c,bench_trial_lanes,2
kloten_ecc_c,bench_workload_end_ns,59979
kloten_ecc_c,bench_workload_start_ns,52862
kloten_ecc_c,cell_area_um2,10987.1
kloten_ecc_c,core_area_um2,33116.7
kloten_ecc_c,die_area_um2,33907.5
kloten_ecc_c,excepted_endpoints,2960
kloten_ecc_c,exceptions,14
kloten_ecc_c,hold_slack_ns,0.007884
kloten_ecc_c,max_delays_ns,22.667
kloten_ecc_c,period_ns,0.889
kloten_ecc_c,power_mw,63.6772
kloten_ecc_c,search_overhead_cycles,48
kloten_ecc_c,setup_slack_ns,0.112145
kloten_ecc_c,standard_cell_power_mw,28.5314
kloten_ecc_c,synth_cells,62525
kloten_ecc_c,timed_endpoints,64780
kloten_ecc_c,wire_length_um,895271
kloten_ecc_c_1250,bench_clean_latency_cycles,7
kloten_ecc_c_1250,bench_codewords_per_kcycle,1000
kloten_ecc_c_1250,bench_cycles,73537
kloten_ecc_c_1250,bench_search_cycles,4656
kloten_ecc_c_1250,bench_trial_lanes,2
kloten_ecc_c_1250,bench_workload_duty_pct,96
kloten_ecc_c_1250,bench_workload_end_ns,54130
kloten_ecc_c_1250,bench_workload_searches,1
kloten_ecc_c_1250,bench_workload_start_ns,47730
kloten_ecc_c_1250,cell_area_um2,10987.1
kloten_ecc_c_1250,core_area_um2,33116.7
kloten_ecc_c_1250,die_area_um2,33907.5
kloten_ecc_c_1250,excepted_endpoints,2960
kloten_ecc_c_1250,exceptions,14
kloten_ecc_c_1250,hold_slack_ns,0.007884
kloten_ecc_c_1250,max_delays_ns,22.4
kloten_ecc_c_1250,period_ns,0.8
kloten_ecc_c_1250,power_mw,74.4256
kloten_ecc_c_1250,search_overhead_cycles,48
kloten_ecc_c_1250,setup_slack_ns,0.023145
kloten_ecc_c_1250,standard_cell_power_mw,35.4705
kloten_ecc_c_1250,synth_cells,62525
kloten_ecc_c_1250,timed_endpoints,64780
kloten_ecc_c_1250,wire_length_um,895271
