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
jambolan_tlb_1ghz,bench_hit_latency_cycles,6
jambolan_tlb_1ghz,bench_lookups_per_cycle,1.46
jambolan_tlb_1ghz,cell_area_um2,7485.49
jambolan_tlb_1ghz,core_area_um2,34952.6
jambolan_tlb_1ghz,die_area_um2,36590
jambolan_tlb_1ghz,excepted_endpoints,644
jambolan_tlb_1ghz,exceptions,14
jambolan_tlb_1ghz,hold_slack_ns,0.012861
jambolan_tlb_1ghz,max_delays_ns,11
jambolan_tlb_1ghz,period_ns,1
jambolan_tlb_1ghz,power_mw,85.579
jambolan_tlb_1ghz,setup_slack_ns,0.096086
jambolan_tlb_1ghz,synth_cells,45180
jambolan_tlb_1ghz,timed_endpoints,36872
jambolan_tlb_1ghz,wire_length_um,477797
jambolan_tlb_1ghz_metal,bench_hit_latency_cycles,6
jambolan_tlb_1ghz_metal,bench_lookups_per_cycle,1.46
jambolan_tlb_1ghz_metal,cell_area_um2,7589.68
jambolan_tlb_1ghz_metal,core_area_um2,34952.6
jambolan_tlb_1ghz_metal,die_area_um2,36590
jambolan_tlb_1ghz_metal,excepted_endpoints,644
jambolan_tlb_1ghz_metal,exceptions,14
jambolan_tlb_1ghz_metal,hold_slack_ns,0.012861
jambolan_tlb_1ghz_metal,max_delays_ns,11
jambolan_tlb_1ghz_metal,period_ns,1
jambolan_tlb_1ghz_metal,power_mw,85.5558
jambolan_tlb_1ghz_metal,setup_slack_ns,0.036982
jambolan_tlb_1ghz_metal,synth_cells,44608
jambolan_tlb_1ghz_metal,timed_endpoints,36872
jambolan_tlb_1ghz_metal,wire_length_um,478617
jambolan_tlb_1ghz_respin,bench_hit_latency_cycles,6
jambolan_tlb_1ghz_respin,bench_lookups_per_cycle,1.46
jambolan_tlb_1ghz_respin,cell_area_um2,7499.73
jambolan_tlb_1ghz_respin,core_area_um2,34952.6
jambolan_tlb_1ghz_respin,die_area_um2,36590
jambolan_tlb_1ghz_respin,excepted_endpoints,654
jambolan_tlb_1ghz_respin,exceptions,15
jambolan_tlb_1ghz_respin,hold_slack_ns,0.0128
jambolan_tlb_1ghz_respin,max_delays_ns,11
jambolan_tlb_1ghz_respin,period_ns,1
jambolan_tlb_1ghz_respin,power_mw,85.29
jambolan_tlb_1ghz_respin,setup_slack_ns,0.10274
jambolan_tlb_1ghz_respin,synth_cells,45141
jambolan_tlb_1ghz_respin,timed_endpoints,37222
jambolan_tlb_1ghz_respin,wire_length_um,452581
jambolan_tlb_1ghz_spare,bench_hit_latency_cycles,6
jambolan_tlb_1ghz_spare,bench_lookups_per_cycle,1.46
jambolan_tlb_1ghz_spare,cell_area_um2,7589.68
jambolan_tlb_1ghz_spare,core_area_um2,34952.6
jambolan_tlb_1ghz_spare,die_area_um2,36590
jambolan_tlb_1ghz_spare,excepted_endpoints,644
jambolan_tlb_1ghz_spare,exceptions,14
jambolan_tlb_1ghz_spare,hold_slack_ns,0.012861
jambolan_tlb_1ghz_spare,max_delays_ns,11
jambolan_tlb_1ghz_spare,period_ns,1
jambolan_tlb_1ghz_spare,power_mw,85.5806
jambolan_tlb_1ghz_spare,setup_slack_ns,0.096086
jambolan_tlb_1ghz_spare,synth_cells,45180
jambolan_tlb_1ghz_spare,timed_endpoints,36872
jambolan_tlb_1ghz_spare,wire_length_um,478291
jambolan_tlb_eco,bench_hit_latency_cycles,6
jambolan_tlb_eco,bench_lookups_per_cycle,1.51
jambolan_tlb_eco,cell_area_um2,7486.66
jambolan_tlb_eco,core_area_um2,34952.6
jambolan_tlb_eco,die_area_um2,36590
jambolan_tlb_eco,excepted_endpoints,644
jambolan_tlb_eco,exceptions,14
jambolan_tlb_eco,hold_slack_ns,0.0102
jambolan_tlb_eco,max_delays_ns,11.111
jambolan_tlb_eco,period_ns,1.111
jambolan_tlb_eco,power_mw,77.2306
jambolan_tlb_eco,setup_slack_ns,0.09247
jambolan_tlb_eco,synth_cells,45043
jambolan_tlb_eco,timed_endpoints,36872
jambolan_tlb_eco,wire_length_um,452534
