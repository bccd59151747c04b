name,figure,value
keta_mrp,bench_latency_cycles,11
keta_mrp,bench_requests_per_kcycle,994.8
keta_mrp,cell_area_um2,13140.5
keta_mrp,core_area_um2,260257
keta_mrp,die_area_um2,262621
keta_mrp,excepted_endpoints,3034
keta_mrp,exceptions,21
keta_mrp,hold_slack_ns,-0.075239
keta_mrp,max_delays_ns,13.75
keta_mrp,period_ns,1.25
keta_mrp,power_mw,202.48
keta_mrp,setup_slack_ns,-0.102941
keta_mrp,synth_cells,45041
keta_mrp,timed_endpoints,56522
keta_mrp,wire_length_um,1.7086e+06
mrp_slice,bench_latency_cycles,11
mrp_slice,bench_requests_per_kcycle,994.8
mrp_slice,cell_area_um2,5351.88
mrp_slice,core_area_um2,20294.1
mrp_slice,die_area_um2,20745.7
mrp_slice,excepted_endpoints,4104
mrp_slice,exceptions,6
mrp_slice,hold_slack_ns,0.006538
mrp_slice,max_delays_ns,1.25
mrp_slice,period_ns,1.25
mrp_slice,power_mw,23.3142
mrp_slice,setup_slack_ns,0.071941
mrp_slice,synth_cells,30948
mrp_slice,timed_endpoints,30884
mrp_slice,wire_length_um,328557
