name,figure,value
atomic_cache,bench_hit_latency_cycles,11
atomic_cache,bench_ops_per_cycle,1.952
atomic_cache,bench_window_end_ns,20162
atomic_cache,bench_window_start_ns,15458
atomic_cache,cell_area_um2,12410.4
atomic_cache,core_area_um2,37103.6
atomic_cache,die_area_um2,175232
atomic_cache,die_aspect,2
atomic_cache,excepted_endpoints,2892
atomic_cache,exceptions,18
atomic_cache,hold_slack_ns,0.01566
atomic_cache,max_delays_ns,33.676
atomic_cache,period_ns,1.176
atomic_cache,power_mw,192.546
atomic_cache,setup_slack_ns,0.024951
atomic_cache,synth_cells,49652
atomic_cache,timed_endpoints,119289
atomic_cache,wire_length_um,1.73264e+06
atomic_cache-eco,bench_hit_latency_cycles,11
atomic_cache-eco,bench_ops_per_cycle,1.945
atomic_cache-eco,bench_window_end_ns,20162
atomic_cache-eco,bench_window_start_ns,15458
atomic_cache-eco,cell_area_um2,12540.9
atomic_cache-eco,core_area_um2,37103.6
atomic_cache-eco,die_area_um2,175232
atomic_cache-eco,die_aspect,2
atomic_cache-eco,excepted_endpoints,2636
atomic_cache-eco,exceptions,18
atomic_cache-eco,hold_slack_ns,0.01529
atomic_cache-eco,max_delays_ns,33.676
atomic_cache-eco,period_ns,1.176
atomic_cache-eco,power_mw,191.391
atomic_cache-eco,setup_slack_ns,0.02508
atomic_cache-eco,synth_cells,49841
atomic_cache-eco,timed_endpoints,119063
atomic_cache-eco,wire_length_um,1.67096e+06
cache_bank,bench_hit_latency_cycles,11
cache_bank,bench_ops_per_cycle,1.952
cache_bank,bench_window_end_ns,20162
cache_bank,bench_window_start_ns,15458
cache_bank,cell_area_um2,4245.8
cache_bank,core_area_um2,13316.8
cache_bank,die_area_um2,13824
cache_bank,excepted_endpoints,0
cache_bank,exceptions,6
cache_bank,hold_slack_ns,0.010315
cache_bank,period_ns,1.176
cache_bank,power_mw,21.7088
cache_bank,setup_slack_ns,0.027012
cache_bank,synth_cells,22551
cache_bank,timed_endpoints,34464
cache_bank,wire_length_um,217932
