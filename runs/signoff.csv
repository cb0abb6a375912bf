name,figure,value
tcr,bench_cycles,44581
tcr,bench_lock_cycles,25749
tcr,bench_ring_read_stalls,1427
tcr,bench_symbols_per_kcycle,533.33
tcr,cell_area_um2,877206
tcr,core_area_um2,2.50692e+06
tcr,die_area_um2,2.56637e+06
tcr,excepted_endpoints,8
tcr,exceptions,6
tcr,hold_slack_ns,0.098401
tcr,max_delays_ns,3
tcr,period_ns,7.41
tcr,power_mw,58.0654
tcr,setup_slack_ns,0.108903
tcr,synth_cells,53983
tcr,timed_endpoints,24130
tcr,wire_length_um,2.47009e+06
tcr_eco,bench_cycles,44489
tcr_eco,bench_lock_cycles,25749
tcr_eco,bench_ring_read_stalls,0
tcr_eco,bench_symbols_per_kcycle,533.33
tcr_eco,cell_area_um2,877206
tcr_eco,core_area_um2,2.50692e+06
tcr_eco,die_area_um2,2.56637e+06
tcr_eco,excepted_endpoints,8
tcr_eco,exceptions,6
tcr_eco,hold_slack_ns,0.098294
tcr_eco,max_delays_ns,3
tcr_eco,period_ns,7.41
tcr_eco,power_mw,58.1903
tcr_eco,setup_slack_ns,0.109297
tcr_eco,synth_cells,54013
tcr_eco,timed_endpoints,24132
tcr_eco,wire_length_um,2.48196e+06
