name,figure,value
egr_chip,bench_core_cycles_per_frame,8
egr_chip,bench_steady_from_ns,34645
egr_chip,bench_steady_to_ns,434645
egr_chip,cell_area_um2,1.38003e+06
egr_chip,core_area_um2,5.81412e+06
egr_chip,die_area_um2,1.05678e+07
egr_chip,excepted_endpoints,17744
egr_chip,exceptions,17
egr_chip,hold_slack_ns,0.030617
egr_chip,max_delays_ns,8
egr_chip,period_ns,8.695
egr_chip,power_mw,47.4194
egr_chip,setup_slack_ns,0.11801
egr_chip,synth_cells,54300
egr_chip,timed_endpoints,59813
egr_chip,wire_length_um,5.58708e+06
