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
