name,figure,value
kloten_ecc,bench_clean_latency_cycles,7
kloten_ecc,bench_codewords_per_kcycle,1000
kloten_ecc,bench_cycles,71479
kloten_ecc,bench_search_cycles,4656
kloten_ecc,bench_trial_lanes,2
kloten_ecc,bench_workload_end_ns,58158
kloten_ecc,bench_workload_start_ns,51041
kloten_ecc,cell_area_um2,10835.3
kloten_ecc,core_area_um2,43034.2
kloten_ecc,die_area_um2,43953.9
kloten_ecc,excepted_endpoints,4478
kloten_ecc,exceptions,14
kloten_ecc,hold_slack_ns,0.007025
kloten_ecc,max_delays_ns,22.667
kloten_ecc,period_ns,0.889
kloten_ecc,power_mw,61.1633
kloten_ecc,search_overhead_cycles,48
kloten_ecc,setup_slack_ns,0.025918
kloten_ecc,standard_cell_power_mw,26.0186
kloten_ecc,synth_cells,61466
kloten_ecc,timed_endpoints,64546
kloten_ecc,wire_length_um,830778
