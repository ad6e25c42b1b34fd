name,figure,value
mantella_fmu,bench_lane_cycles_per_candidate,65.82
mantella_fmu,bench_lane_cycles_per_candidate_bound,66.2
mantella_fmu,bench_match_end_ns,10093.6
mantella_fmu,bench_match_start_ns,3700.8
mantella_fmu,bench_typical_lane_cycles_per_candidate,132.61
mantella_fmu,cell_area_um2,6326.92
mantella_fmu,core_area_um2,37329.5
mantella_fmu,die_area_um2,38220.6
mantella_fmu,excepted_endpoints,560
mantella_fmu,exceptions,12
mantella_fmu,hold_slack_ns,-0.00105
mantella_fmu,max_delays_ns,0.9375
mantella_fmu,period_ns,0.9375
mantella_fmu,power_mw,51.0855
mantella_fmu,setup_slack_ns,-2.33473
mantella_fmu,synth_cells,29990
mantella_fmu,timed_endpoints,36672
mantella_fmu,wire_length_um,406804
