name,figure,value
pdc_cache,bench_latency_spread_cycles,0
pdc_cache,bench_requests_per_cycle,1.558
pdc_cache,bench_uncontended_latency_cycles,16
pdc_cache,cell_area_um2,2933.12
pdc_cache,core_area_um2,106453
pdc_cache,die_area_um2,108595
pdc_cache,excepted_endpoints,428
pdc_cache,exceptions,20
pdc_cache,hold_slack_ns,0.003743
pdc_cache,max_delays_ns,11.176
pdc_cache,period_ns,1.176
pdc_cache,power_mw,136.241
pdc_cache,setup_slack_ns,0.017672
pdc_cache,synth_cells,18980
pdc_cache,timed_endpoints,17006
pdc_cache,wire_length_um,253495
pdc_cache_eco1,bench_latency_spread_cycles,0
pdc_cache_eco1,bench_requests_per_cycle,1.558
pdc_cache_eco1,bench_uncontended_latency_cycles,16
pdc_cache_eco1,cell_area_um2,2935.32
pdc_cache_eco1,core_area_um2,106453
pdc_cache_eco1,die_area_um2,108595
pdc_cache_eco1,excepted_endpoints,428
pdc_cache_eco1,exceptions,20
pdc_cache_eco1,hold_slack_ns,0.003686
pdc_cache_eco1,max_delays_ns,11.176
pdc_cache_eco1,period_ns,1.176
pdc_cache_eco1,power_mw,136.243
pdc_cache_eco1,setup_slack_ns,0.017589
pdc_cache_eco1,synth_cells,18725
pdc_cache_eco1,timed_endpoints,17006
pdc_cache_eco1,wire_length_um,253526
pdc_slice,bench_latency_spread_cycles,0
pdc_slice,bench_requests_per_cycle,1.558
pdc_slice,bench_uncontended_latency_cycles,16
pdc_slice,cell_area_um2,3540.56
pdc_slice,core_area_um2,19655.3
pdc_slice,die_area_um2,19704.9
pdc_slice,excepted_endpoints,9732
pdc_slice,exceptions,16
pdc_slice,hold_slack_ns,0.010295
pdc_slice,max_delays_ns,1.176
pdc_slice,period_ns,1.176
pdc_slice,power_mw,28.4312
pdc_slice,setup_slack_ns,0.005446
pdc_slice,synth_cells,23628
pdc_slice,timed_endpoints,18118
pdc_slice,wire_length_um,273313
