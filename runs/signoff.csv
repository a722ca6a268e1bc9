name,figure,value
giraffa_rpu,bench_cycles,4978
giraffa_rpu,bench_latency_cycles,61
giraffa_rpu,bench_record_cycles,6
giraffa_rpu,bench_schedule_cycles,6
giraffa_rpu,cell_area_um2,10191.2
giraffa_rpu,core_area_um2,33464.4
giraffa_rpu,die_area_um2,34529.3
giraffa_rpu,excepted_endpoints,636
giraffa_rpu,exceptions,10
giraffa_rpu,hold_slack_ns,0.005131
giraffa_rpu,max_delays_ns,1
giraffa_rpu,period_ns,1
giraffa_rpu,power_mw,73.8336
giraffa_rpu,setup_slack_ns,0.010632
giraffa_rpu,slot_loss_pct,0
giraffa_rpu,synth_cells,74754
giraffa_rpu,timed_endpoints,34692
giraffa_rpu,wire_length_um,582553
