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
