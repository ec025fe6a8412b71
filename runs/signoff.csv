name,figure,value
alaotra_cf,bench_conflict_free_latency_cycles,13
alaotra_cf,bench_insert_rate_pct,57.9
alaotra_cf,bench_probe_rate_pct,83.6
alaotra_cf,cell_area_um2,16909.9
alaotra_cf,core_area_um2,76509.3
alaotra_cf,die_area_um2,77781.6
alaotra_cf,excepted_endpoints,0
alaotra_cf,exceptions,1
alaotra_cf,hold_slack_ns,0.000673
alaotra_cf,period_ns,0.714
alaotra_cf,power_mw,278.397
alaotra_cf,setup_slack_ns,0.004398
alaotra_cf,synth_cells,86867
alaotra_cf,timed_endpoints,124368
alaotra_cf,wire_length_um,985271
alaotra_cf-eco,bench_conflict_free_latency_cycles,13
alaotra_cf-eco,bench_insert_rate_pct,57.9
alaotra_cf-eco,bench_probe_rate_pct,91.3
alaotra_cf-eco,cell_area_um2,16827.2
alaotra_cf-eco,core_area_um2,76509.3
alaotra_cf-eco,die_area_um2,77781.6
alaotra_cf-eco,excepted_endpoints,0
alaotra_cf-eco,exceptions,2
alaotra_cf-eco,hold_slack_ns,0.000414
alaotra_cf-eco,period_ns,0.714
alaotra_cf-eco,power_mw,279.173
alaotra_cf-eco,setup_slack_ns,0.00303
alaotra_cf-eco,synth_cells,87082
alaotra_cf-eco,timed_endpoints,101160
alaotra_cf-eco,wire_length_um,981208
