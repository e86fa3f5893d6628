name,figure,value
hauyne_vpu,bench_cycles,3523
hauyne_vpu,bench_ops_per_cycle,2.812
hauyne_vpu,bench_workload_end_ns,5438.3
hauyne_vpu,bench_workload_start_ns,1524.3
hauyne_vpu,cell_area_um2,8729.63
hauyne_vpu,core_area_um2,27215.7
hauyne_vpu,die_area_um2,27405.4
hauyne_vpu,excepted_endpoints,320
hauyne_vpu,exceptions,16
hauyne_vpu,hold_slack_ns,0.009066
hauyne_vpu,max_delays_ns,12.5
hauyne_vpu,period_ns,1.111
hauyne_vpu,power_mw,44.1214
hauyne_vpu,setup_slack_ns,0.066603
hauyne_vpu,synth_cells,46588
hauyne_vpu,timed_endpoints,42474
hauyne_vpu,wire_length_um,538257
hauyne_vpu_eco,bench_cycles,3523
hauyne_vpu_eco,bench_ops_per_cycle,2.812
hauyne_vpu_eco,bench_workload_end_ns,5438.3
hauyne_vpu_eco,bench_workload_start_ns,1524.3
hauyne_vpu_eco,cell_area_um2,8729.63
hauyne_vpu_eco,core_area_um2,27215.7
hauyne_vpu_eco,die_area_um2,27405.4
hauyne_vpu_eco,excepted_endpoints,320
hauyne_vpu_eco,exceptions,16
hauyne_vpu_eco,hold_slack_ns,0.009066
hauyne_vpu_eco,max_delays_ns,12.5
hauyne_vpu_eco,period_ns,1.111
hauyne_vpu_eco,power_mw,44.123
hauyne_vpu_eco,setup_slack_ns,0.066602
hauyne_vpu_eco,synth_cells,46588
hauyne_vpu_eco,timed_endpoints,42476
hauyne_vpu_eco,wire_length_um,538399
hauyne_vpu_saturation,bench_cycles,3523
hauyne_vpu_saturation,bench_ops_per_cycle,2.812
hauyne_vpu_saturation,bench_workload_end_ns,5438.3
hauyne_vpu_saturation,bench_workload_start_ns,1524.3
hauyne_vpu_saturation,cell_area_um2,8751.67
hauyne_vpu_saturation,core_area_um2,27215.7
hauyne_vpu_saturation,die_area_um2,27405.4
hauyne_vpu_saturation,excepted_endpoints,320
hauyne_vpu_saturation,exceptions,16
hauyne_vpu_saturation,hold_slack_ns,0.009056
hauyne_vpu_saturation,max_delays_ns,12.5
hauyne_vpu_saturation,period_ns,1.111
hauyne_vpu_saturation,power_mw,44.1433
hauyne_vpu_saturation,setup_slack_ns,0.035981
hauyne_vpu_saturation,synth_cells,46664
hauyne_vpu_saturation,timed_endpoints,42522
hauyne_vpu_saturation,wire_length_um,543196
