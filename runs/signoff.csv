name,figure,value
giraffa_rpu,bench_cycles,4978
giraffa_rpu,bench_latency_cycles,61
giraffa_rpu,bench_record_cycles,6
giraffa_rpu,bench_schedule_cycles,6
giraffa_rpu,cell_area_um2,10289.3
giraffa_rpu,core_area_um2,33464.4
giraffa_rpu,die_area_um2,34529.3
giraffa_rpu,excepted_endpoints,1148
giraffa_rpu,exceptions,10
giraffa_rpu,hold_slack_ns,0.005395
giraffa_rpu,max_delays_ns,1
giraffa_rpu,period_ns,1
giraffa_rpu,power_mw,67.9128
giraffa_rpu,setup_slack_ns,0.010108
giraffa_rpu,slot_loss_pct,0
giraffa_rpu,synth_cells,75632
giraffa_rpu,timed_endpoints,34716
giraffa_rpu,wire_length_um,596782
giraffa_rpu_eco1,bench_cycles,4978
giraffa_rpu_eco1,bench_latency_cycles,61
giraffa_rpu_eco1,bench_record_cycles,6
giraffa_rpu_eco1,bench_schedule_cycles,6
giraffa_rpu_eco1,cell_area_um2,10199.8
giraffa_rpu_eco1,core_area_um2,33464.4
giraffa_rpu_eco1,die_area_um2,34529.3
giraffa_rpu_eco1,excepted_endpoints,1148
giraffa_rpu_eco1,exceptions,10
giraffa_rpu_eco1,hold_slack_ns,0.005579
giraffa_rpu_eco1,max_delays_ns,1
giraffa_rpu_eco1,period_ns,1
giraffa_rpu_eco1,power_mw,73.8437
giraffa_rpu_eco1,setup_slack_ns,0.010432
giraffa_rpu_eco1,slot_loss_pct,0
giraffa_rpu_eco1,synth_cells,74965
giraffa_rpu_eco1,timed_endpoints,34716
giraffa_rpu_eco1,wire_length_um,584937
