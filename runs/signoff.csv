name,figure,value
rdu,bench_accepted_per_kcycle,1000
rdu,bench_drain_cycles,124
rdu,bench_idle_end_ns,7264.27
rdu,bench_idle_start_ns,5597.77
rdu,bench_sustained_end_ns,4505.66
rdu,bench_sustained_start_ns,60.55
rdu,cell_area_um2,16092.1
rdu,core_area_um2,30674.6
rdu,die_area_um2,32181.8
rdu,excepted_endpoints,88
rdu,exceptions,18
rdu,hold_slack_ns,0.004697
rdu,max_delays_ns,11.111
rdu,period_ns,1.111
rdu,power_mw,53.2964
rdu,setup_slack_ns,0.026342
rdu,synth_cells,102828
rdu,timed_endpoints,79136
rdu,wire_length_um,742145
rdu_eco,bench_accepted_per_kcycle,1000
rdu_eco,bench_drain_cycles,124
rdu_eco,bench_idle_end_ns,7264.27
rdu_eco,bench_idle_start_ns,5597.77
rdu_eco,bench_sustained_end_ns,4505.66
rdu_eco,bench_sustained_start_ns,60.55
rdu_eco,cell_area_um2,16133.4
rdu_eco,core_area_um2,30674.6
rdu_eco,die_area_um2,32181.8
rdu_eco,excepted_endpoints,88
rdu_eco,exceptions,18
rdu_eco,hold_slack_ns,0.005397
rdu_eco,max_delays_ns,11.111
rdu_eco,period_ns,1.111
rdu_eco,power_mw,53.4586
rdu_eco,setup_slack_ns,0.003799
rdu_eco,synth_cells,102831
rdu_eco,timed_endpoints,79136
rdu_eco,wire_length_um,739853
