name,figure,value
atomic_cache,power_mw,182.017
cache_bank,bench_hit_latency_cycles,11
cache_bank,bench_ops_per_cycle,1.946
cache_bank,bench_window_end_ns,20168
cache_bank,bench_window_start_ns,15464
cache_bank,cell_area_um2,3812.35
cache_bank,core_area_um2,13316.8
cache_bank,die_area_um2,13824
cache_bank,excepted_endpoints,0
cache_bank,exceptions,6
cache_bank,hold_slack_ns,0.010408
cache_bank,period_ns,1.176
cache_bank,power_mw,20.4364
cache_bank,setup_slack_ns,0.042666
cache_bank,synth_cells,20425
cache_bank,timed_endpoints,31389
cache_bank,wire_length_um,203435
