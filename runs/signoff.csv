name,figure,value
jambolan_tlb,bench_hit_latency_cycles,6
jambolan_tlb,bench_lookups_per_cycle,1.51
jambolan_tlb,cell_area_um2,7474
jambolan_tlb,core_area_um2,34952.6
jambolan_tlb,die_area_um2,36590
jambolan_tlb,excepted_endpoints,644
jambolan_tlb,exceptions,14
jambolan_tlb,hold_slack_ns,0.010201
jambolan_tlb,max_delays_ns,11.111
jambolan_tlb,period_ns,1.111
jambolan_tlb,power_mw,77.2068
jambolan_tlb,setup_slack_ns,0.097647
jambolan_tlb,synth_cells,44751
jambolan_tlb,timed_endpoints,36876
jambolan_tlb,wire_length_um,446692
