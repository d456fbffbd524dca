name,figure,value
egr_chip,bench_core_cycles_per_frame,8
egr_chip,bench_steady_from_ns,34645
egr_chip,bench_steady_to_ns,434645
egr_chip,cell_area_um2,1.36982e+06
egr_chip,core_area_um2,5.81412e+06
egr_chip,die_area_um2,1.05678e+07
egr_chip,excepted_endpoints,17728
egr_chip,exceptions,17
egr_chip,hold_slack_ns,0.030575
egr_chip,max_delays_ns,8
egr_chip,period_ns,8.695
egr_chip,power_mw,47.5883
egr_chip,setup_slack_ns,0.093095
egr_chip,synth_cells,54272
egr_chip,timed_endpoints,59827
egr_chip,wire_length_um,5.57251e+06
