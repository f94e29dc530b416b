name,figure,value
sre,bench_applied_records_per_cycle,1
sre,bench_bist_from_ns,4534.77
sre,bench_bist_to_ns,7354.77
sre,bench_cycles,16815
sre,bench_ingress_events_per_cycle,0.5
sre,bench_last_flit_to_update_cycles,5
sre,bench_same_session_events_per_cycle,0.5
sre,bench_sync_records_per_cycle,0.8
sre,cell_area_um2,9325.82
sre,core_area_um2,36476.1
sre,die_area_um2,37317.6
sre,excepted_endpoints,886
sre,exceptions,16
sre,hold_slack_ns,0.002242
sre,max_delays_ns,23.111
sre,period_ns,1.111
sre,power_mw,80.8932
sre,setup_slack_ns,0.101154
sre,synth_cells,49815
sre,timed_endpoints,110144
sre,wire_length_um,484146
sre_1ghz,bench_applied_records_per_cycle,1
sre_1ghz,bench_bist_from_ns,14976.8
sre_1ghz,bench_bist_to_ns,17516.8
sre_1ghz,bench_cycles,16992
sre_1ghz,bench_ingress_events_per_cycle,0.5
sre_1ghz,bench_last_flit_to_update_cycles,5
sre_1ghz,bench_same_session_events_per_cycle,0.5
sre_1ghz,bench_sync_records_per_cycle,0.8
sre_1ghz,cell_area_um2,9547.26
sre_1ghz,core_area_um2,36476.1
sre_1ghz,die_area_um2,37317.6
sre_1ghz,excepted_endpoints,902
sre_1ghz,exceptions,16
sre_1ghz,hold_slack_ns,0.003297
sre_1ghz,max_delays_ns,23
sre_1ghz,period_ns,1
sre_1ghz,power_mw,90.1627
sre_1ghz,setup_slack_ns,0.035268
sre_1ghz,synth_cells,50326
sre_1ghz,timed_endpoints,110400
sre_1ghz,wire_length_um,511110
sre_eco1,bench_applied_records_per_cycle,1
sre_eco1,bench_bist_from_ns,16316.8
sre_eco1,bench_bist_to_ns,19136.8
sre_eco1,bench_cycles,16815
sre_eco1,bench_ingress_events_per_cycle,0.5
sre_eco1,bench_last_flit_to_update_cycles,5
sre_eco1,bench_same_session_events_per_cycle,0.5
sre_eco1,bench_sync_records_per_cycle,0.8
sre_eco1,cell_area_um2,9327.02
sre_eco1,core_area_um2,36476.1
sre_eco1,die_area_um2,37317.6
sre_eco1,excepted_endpoints,886
sre_eco1,exceptions,16
sre_eco1,hold_slack_ns,0.002242
sre_eco1,max_delays_ns,23.111
sre_eco1,period_ns,1.111
sre_eco1,power_mw,80.8941
sre_eco1,setup_slack_ns,0.099421
sre_eco1,synth_cells,49952
sre_eco1,timed_endpoints,110144
sre_eco1,wire_length_um,484775
sre_eco2,bench_applied_records_per_cycle,1
sre_eco2,bench_bist_from_ns,16316.8
sre_eco2,bench_bist_to_ns,19136.8
sre_eco2,bench_cycles,16815
sre_eco2,bench_ingress_events_per_cycle,0.5
sre_eco2,bench_last_flit_to_update_cycles,5
sre_eco2,bench_same_session_events_per_cycle,0.5
sre_eco2,bench_sync_records_per_cycle,0.8
sre_eco2,cell_area_um2,9412.56
sre_eco2,core_area_um2,36476.1
sre_eco2,die_area_um2,37317.6
sre_eco2,excepted_endpoints,886
sre_eco2,exceptions,16
sre_eco2,hold_slack_ns,0.002252
sre_eco2,max_delays_ns,23.111
sre_eco2,period_ns,1.111
sre_eco2,power_mw,80.897
sre_eco2,setup_slack_ns,0.10084
sre_eco2,synth_cells,50198
sre_eco2,timed_endpoints,110144
sre_eco2,wire_length_um,486497
sre_eco2_metal,bench_applied_records_per_cycle,1
sre_eco2_metal,bench_bist_from_ns,16316.8
sre_eco2_metal,bench_bist_to_ns,19136.8
sre_eco2_metal,bench_cycles,16815
sre_eco2_metal,bench_ingress_events_per_cycle,0.5
sre_eco2_metal,bench_last_flit_to_update_cycles,5
sre_eco2_metal,bench_same_session_events_per_cycle,0.5
sre_eco2_metal,bench_sync_records_per_cycle,0.8
sre_eco2_metal,cell_area_um2,9412.56
sre_eco2_metal,core_area_um2,36476.1
sre_eco2_metal,die_area_um2,37317.6
sre_eco2_metal,excepted_endpoints,886
sre_eco2_metal,exceptions,16
sre_eco2_metal,hold_slack_ns,0.002252
sre_eco2_metal,max_delays_ns,23.111
sre_eco2_metal,period_ns,1.111
sre_eco2_metal,power_mw,80.897
sre_eco2_metal,setup_slack_ns,0.10084
sre_eco2_metal,synth_cells,49846
sre_eco2_metal,timed_endpoints,110144
sre_eco2_metal,wire_length_um,486542
sre_eco3,bench_applied_records_per_cycle,1
sre_eco3,bench_bist_from_ns,16316.8
sre_eco3,bench_bist_to_ns,19136.8
sre_eco3,bench_cycles,16815
sre_eco3,bench_ingress_events_per_cycle,0.5
sre_eco3,bench_last_flit_to_update_cycles,5
sre_eco3,bench_same_session_events_per_cycle,0.5
sre_eco3,bench_sync_records_per_cycle,0.8
sre_eco3,cell_area_um2,9418.29
sre_eco3,core_area_um2,36476.1
sre_eco3,die_area_um2,37317.6
sre_eco3,excepted_endpoints,902
sre_eco3,exceptions,16
sre_eco3,hold_slack_ns,0.002252
sre_eco3,max_delays_ns,23.111
sre_eco3,period_ns,1.111
sre_eco3,power_mw,80.9018
sre_eco3,setup_slack_ns,0.100891
sre_eco3,synth_cells,49925
sre_eco3,timed_endpoints,110160
sre_eco3,wire_length_um,486790
