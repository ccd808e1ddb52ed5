name,figure,value
johnstone_iotlb,bench_hit_latency_bank0,7
johnstone_iotlb,bench_hit_latency_bank1,7
johnstone_iotlb,bench_hit_latency_bank2,7
johnstone_iotlb,bench_hit_latency_bank3,7
johnstone_iotlb,bench_hit_latency_bank4,7
johnstone_iotlb,bench_hit_latency_bank5,7
johnstone_iotlb,bench_hit_latency_bank6,7
johnstone_iotlb,bench_hit_latency_bank7,7
johnstone_iotlb,bench_hit_latency_max,7
johnstone_iotlb,bench_hits_per_kcycle,3259
johnstone_iotlb,cell_area_um2,20161.2
johnstone_iotlb,core_area_um2,72017.3
johnstone_iotlb,die_area_um2,74955.5
johnstone_iotlb,excepted_endpoints,80
johnstone_iotlb,exceptions,6
johnstone_iotlb,hold_slack_ns,0.003018
johnstone_iotlb,max_delays_ns,2.978
johnstone_iotlb,period_ns,0.889
johnstone_iotlb,power_mw,162.298
johnstone_iotlb,setup_slack_ns,0.006396
johnstone_iotlb,synth_cells,116677
johnstone_iotlb,timed_endpoints,110021
johnstone_iotlb,wire_length_um,1.43698e+06
