name,figure,value
sic_cluster,bench_exchange_round_trip_cycles,9
sic_cluster,bench_sc_symbol_cycles,48
sic_cluster,cell_area_um2,5962.72
sic_cluster,core_area_um2,17865.9
sic_cluster,die_area_um2,18694.2
sic_cluster,excepted_endpoints,0
sic_cluster,exceptions,1
sic_cluster,hold_slack_ns,0.003627
sic_cluster,period_ns,1.017
sic_cluster,power_mw,34.3339
sic_cluster,setup_slack_ns,0.008962
sic_cluster,synth_cells,41494
sic_cluster,timed_endpoints,18998
sic_cluster,wire_length_um,215852
sic_hub,bench_exchange_round_trip_cycles,9
sic_hub,bench_sc_symbol_cycles,48
sic_hub,cell_area_um2,8945.75
sic_hub,core_area_um2,29545.1
sic_hub,die_area_um2,30604.7
sic_hub,excepted_endpoints,0
sic_hub,exceptions,1
sic_hub,hold_slack_ns,0.006646
sic_hub,period_ns,1.017
sic_hub,power_mw,36.2272
sic_hub,setup_slack_ns,0.005017
sic_hub,synth_cells,65270
sic_hub,timed_endpoints,25686
sic_hub,wire_length_um,599388
sic_top,bench_exchange_round_trip_cycles,9
sic_top,bench_sc_symbol_cycles,48
sic_top,cell_area_um2,5115.31
sic_top,core_area_um2,195814
sic_top,die_area_um2,197758
sic_top,excepted_endpoints,260
sic_top,exceptions,8
sic_top,hold_slack_ns,0.010061
sic_top,max_delays_ns,11.017
sic_top,period_ns,1.017
sic_top,power_mw,190.663
sic_top,setup_slack_ns,0.011037
sic_top,synth_cells,26136
sic_top,timed_endpoints,29118
sic_top,wire_length_um,506974
