name,figure,value
mantella_fmu,bench_lane_cycles_per_candidate,65.82
mantella_fmu,bench_lane_cycles_per_candidate_bound,66.2
mantella_fmu,bench_match_end_ns,10093.6
mantella_fmu,bench_match_start_ns,3700.8
mantella_fmu,bench_typical_lane_cycles_per_candidate,132.61
mantella_fmu,cell_area_um2,5893.59
mantella_fmu,core_area_um2,38070.9
mantella_fmu,die_area_um2,38970.7
mantella_fmu,excepted_endpoints,556
mantella_fmu,exceptions,14
mantella_fmu,hold_slack_ns,0.003804
mantella_fmu,max_delays_ns,0.9375
mantella_fmu,period_ns,0.9375
mantella_fmu,power_mw,50.4966
mantella_fmu,setup_slack_ns,0.030296
mantella_fmu,synth_cells,29990
mantella_fmu,timed_endpoints,36666
mantella_fmu,wire_length_um,410570
mantella_fmu_1200,bench_lane_cycles_per_candidate,65.82
mantella_fmu_1200,bench_lane_cycles_per_candidate_bound,66.2
mantella_fmu_1200,bench_match_end_ns,9024.2
mantella_fmu_1200,bench_match_start_ns,3341.9
mantella_fmu_1200,bench_typical_lane_cycles_per_candidate,133.13
mantella_fmu_1200,cell_area_um2,6085.24
mantella_fmu_1200,core_area_um2,38070.9
mantella_fmu_1200,die_area_um2,38970.7
mantella_fmu_1200,excepted_endpoints,740
mantella_fmu_1200,exceptions,14
mantella_fmu_1200,hold_slack_ns,0.006201
mantella_fmu_1200,max_delays_ns,0.8333
mantella_fmu_1200,period_ns,0.8333
mantella_fmu_1200,power_mw,59.1624
mantella_fmu_1200,setup_slack_ns,0.048114
mantella_fmu_1200,synth_cells,30446
mantella_fmu_1200,timed_endpoints,36998
mantella_fmu_1200,wire_length_um,421052
mantella_fmu_base2,bench_lane_cycles_per_candidate,65.82
mantella_fmu_base2,bench_lane_cycles_per_candidate_bound,66.2
mantella_fmu_base2,bench_match_end_ns,10131.1
mantella_fmu_base2,bench_match_start_ns,3738.3
mantella_fmu_base2,bench_typical_lane_cycles_per_candidate,132.76
mantella_fmu_base2,cell_area_um2,6008.96
mantella_fmu_base2,core_area_um2,38070.9
mantella_fmu_base2,die_area_um2,38970.7
mantella_fmu_base2,excepted_endpoints,732
mantella_fmu_base2,exceptions,14
mantella_fmu_base2,hold_slack_ns,0.003522
mantella_fmu_base2,max_delays_ns,0.9375
mantella_fmu_base2,period_ns,0.9375
mantella_fmu_base2,power_mw,50.6671
mantella_fmu_base2,setup_slack_ns,0.031079
mantella_fmu_base2,synth_cells,30572
mantella_fmu_base2,timed_endpoints,36994
mantella_fmu_base2,wire_length_um,418312
mantella_fmu_compact,bench_lane_cycles_per_candidate,65.82
mantella_fmu_compact,bench_lane_cycles_per_candidate_bound,66.2
mantella_fmu_compact,bench_match_end_ns,9024.2
mantella_fmu_compact,bench_match_start_ns,3341.9
mantella_fmu_compact,bench_typical_lane_cycles_per_candidate,133.13
mantella_fmu_compact,cell_area_um2,6178.68
mantella_fmu_compact,core_area_um2,30316.5
mantella_fmu_compact,die_area_um2,31120.1
mantella_fmu_compact,excepted_endpoints,740
mantella_fmu_compact,exceptions,14
mantella_fmu_compact,hold_slack_ns,0.004817
mantella_fmu_compact,max_delays_ns,0.8333
mantella_fmu_compact,period_ns,0.8333
mantella_fmu_compact,power_mw,59.9064
mantella_fmu_compact,setup_slack_ns,0.050649
mantella_fmu_compact,synth_cells,30446
mantella_fmu_compact,timed_endpoints,37018
mantella_fmu_compact,wire_length_um,428553
mantella_fmu_eco1,bench_lane_cycles_per_candidate,65.82
mantella_fmu_eco1,bench_lane_cycles_per_candidate_bound,66.2
mantella_fmu_eco1,bench_match_end_ns,10131.1
mantella_fmu_eco1,bench_match_start_ns,3738.3
mantella_fmu_eco1,bench_typical_lane_cycles_per_candidate,132.76
mantella_fmu_eco1,cell_area_um2,5930.56
mantella_fmu_eco1,core_area_um2,38070.9
mantella_fmu_eco1,die_area_um2,38970.7
mantella_fmu_eco1,excepted_endpoints,732
mantella_fmu_eco1,exceptions,14
mantella_fmu_eco1,hold_slack_ns,0.00356
mantella_fmu_eco1,max_delays_ns,0.9375
mantella_fmu_eco1,period_ns,0.9375
mantella_fmu_eco1,power_mw,50.5542
mantella_fmu_eco1,setup_slack_ns,0.031493
mantella_fmu_eco1,synth_cells,30572
mantella_fmu_eco1,timed_endpoints,36866
mantella_fmu_eco1,wire_length_um,417189
mantella_fmu_low_power,bench_lane_cycles_per_candidate,65.82
mantella_fmu_low_power,bench_lane_cycles_per_candidate_bound,66.2
mantella_fmu_low_power,bench_match_end_ns,9024.2
mantella_fmu_low_power,bench_match_start_ns,3341.9
mantella_fmu_low_power,bench_typical_lane_cycles_per_candidate,133.13
mantella_fmu_low_power,cell_area_um2,5939.95
mantella_fmu_low_power,core_area_um2,30316.5
mantella_fmu_low_power,die_area_um2,31120.1
mantella_fmu_low_power,excepted_endpoints,728
mantella_fmu_low_power,exceptions,14
mantella_fmu_low_power,hold_slack_ns,0.005918
mantella_fmu_low_power,max_delays_ns,0.8333
mantella_fmu_low_power,period_ns,0.8333
mantella_fmu_low_power,power_mw,51.8534
mantella_fmu_low_power,setup_slack_ns,0.021224
mantella_fmu_low_power,synth_cells,27974
mantella_fmu_low_power,timed_endpoints,37116
mantella_fmu_low_power,wire_length_um,415445
mantella_fmu_metal3,bench_lane_cycles_per_candidate,65.82
mantella_fmu_metal3,bench_lane_cycles_per_candidate_bound,66.2
mantella_fmu_metal3,bench_match_end_ns,10131.1
mantella_fmu_metal3,bench_match_start_ns,3738.3
mantella_fmu_metal3,bench_typical_lane_cycles_per_candidate,132.76
mantella_fmu_metal3,cell_area_um2,6008.96
mantella_fmu_metal3,core_area_um2,38070.9
mantella_fmu_metal3,die_area_um2,38970.7
mantella_fmu_metal3,excepted_endpoints,740
mantella_fmu_metal3,exceptions,14
mantella_fmu_metal3,hold_slack_ns,0.003311
mantella_fmu_metal3,max_delays_ns,0.9375
mantella_fmu_metal3,period_ns,0.9375
mantella_fmu_metal3,power_mw,50.6684
mantella_fmu_metal3,setup_slack_ns,0.031904
mantella_fmu_metal3,synth_cells,30162
mantella_fmu_metal3,timed_endpoints,36998
mantella_fmu_metal3,wire_length_um,418574
