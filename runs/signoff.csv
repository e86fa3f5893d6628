name,figure,value
hauyne_vpu,bench_cycles,3523
hauyne_vpu,bench_ops_per_cycle,2.812
hauyne_vpu,bench_workload_end_ns,5438.3
hauyne_vpu,bench_workload_start_ns,1524.3
hauyne_vpu,cell_area_um2,8745.46
hauyne_vpu,core_area_um2,26308.3
hauyne_vpu,die_area_um2,26494.2
hauyne_vpu,excepted_endpoints,320
hauyne_vpu,exceptions,16
hauyne_vpu,hold_slack_ns,0.009546
hauyne_vpu,max_delays_ns,12.5
hauyne_vpu,period_ns,1.111
hauyne_vpu,power_mw,44.3557
hauyne_vpu,setup_slack_ns,0.070663
hauyne_vpu,synth_cells,46291
hauyne_vpu,timed_endpoints,42572
hauyne_vpu,wire_length_um,536790
hauyne_vpu_eco,bench_cycles,3523
hauyne_vpu_eco,bench_ops_per_cycle,2.812
hauyne_vpu_eco,bench_workload_end_ns,5438.3
hauyne_vpu_eco,bench_workload_start_ns,1524.3
hauyne_vpu_eco,cell_area_um2,8745.46
hauyne_vpu_eco,core_area_um2,26308.3
hauyne_vpu_eco,die_area_um2,26494.2
hauyne_vpu_eco,excepted_endpoints,320
hauyne_vpu_eco,exceptions,16
hauyne_vpu_eco,hold_slack_ns,0.009546
hauyne_vpu_eco,max_delays_ns,12.5
hauyne_vpu_eco,period_ns,1.111
hauyne_vpu_eco,power_mw,44.3581
hauyne_vpu_eco,setup_slack_ns,0.070718
hauyne_vpu_eco,synth_cells,46291
hauyne_vpu_eco,timed_endpoints,42574
hauyne_vpu_eco,wire_length_um,536991
