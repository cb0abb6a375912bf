name,figure,value
tcr,bench_cycles,44157
tcr,bench_lock_cycles,25719
tcr,bench_ring_read_stalls,1437
tcr,bench_symbols_per_kcycle,533.33
tcr,cell_area_um2,902697
tcr,core_area_um2,2.55145e+06
tcr,die_area_um2,2.61142e+06
tcr,excepted_endpoints,8
tcr,exceptions,6
tcr,hold_slack_ns,0.08628
tcr,max_delays_ns,3
tcr,period_ns,7.41
tcr,power_mw,71.7234
tcr,setup_slack_ns,0.381143
tcr,synth_cells,57403
tcr,timed_endpoints,24294
tcr,wire_length_um,2.56682e+06
