name,figure,value
mrp_slice,bench_latency_cycles,11
mrp_slice,bench_requests_per_kcycle,996.5
mrp_slice,cell_area_um2,5351.88
mrp_slice,core_area_um2,20294.1
mrp_slice,die_area_um2,20745.7
mrp_slice,excepted_endpoints,4104
mrp_slice,exceptions,6
mrp_slice,hold_slack_ns,0.006538
mrp_slice,max_delays_ns,1.25
mrp_slice,period_ns,1.25
mrp_slice,power_mw,23.3207
mrp_slice,setup_slack_ns,0.071941
mrp_slice,synth_cells,30948
mrp_slice,timed_endpoints,30884
mrp_slice,wire_length_um,328557
