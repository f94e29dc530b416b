name,figure,value
sre,bench_applied_records_per_cycle,1
sre,bench_bist_from_ns,3674.77
sre,bench_bist_to_ns,6494.77
sre,bench_cycles,16041
sre,bench_ingress_events_per_cycle,0.5
sre,bench_last_flit_to_update_cycles,5
sre,bench_same_session_events_per_cycle,0.5
sre,bench_sync_records_per_cycle,0.8
sre,cell_area_um2,10087.3
sre,core_area_um2,36476.1
sre,die_area_um2,37317.6
sre,excepted_endpoints,886
sre,exceptions,16
sre,hold_slack_ns,0.00622
sre,max_delays_ns,23.111
sre,period_ns,1.111
sre,power_mw,81.8425
sre,setup_slack_ns,0.089439
sre,synth_cells,49900
sre,timed_endpoints,110000
sre,wire_length_um,493290
