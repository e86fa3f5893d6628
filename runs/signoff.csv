name,figure,value
hauyne_vpu,bench_cycles,3523
hauyne_vpu,bench_ops_per_cycle,2.812
hauyne_vpu,bench_workload_end_ns,5438.3
hauyne_vpu,bench_workload_start_ns,1524.3
hauyne_vpu,cell_area_um2,8730.11
hauyne_vpu,core_area_um2,26407.3
hauyne_vpu,die_area_um2,26593.9
hauyne_vpu,die_width_per_height,4.49123
hauyne_vpu,excepted_endpoints,320
hauyne_vpu,exceptions,16
hauyne_vpu,hold_slack_ns,0.008157
hauyne_vpu,max_delays_ns,12.5
hauyne_vpu,period_ns,1.111
hauyne_vpu,power_mw,44.513
hauyne_vpu,setup_slack_ns,0.205518
hauyne_vpu,synth_cells,46357
hauyne_vpu,timed_endpoints,42578
hauyne_vpu,wire_length_um,537806
hauyne_vpu_1ghz,bench_cycles,3523
hauyne_vpu_1ghz,bench_ops_per_cycle,2.812
hauyne_vpu_1ghz,bench_workload_end_ns,5438.3
hauyne_vpu_1ghz,bench_workload_start_ns,1524.3
hauyne_vpu_1ghz,cell_area_um2,8730.11
hauyne_vpu_1ghz,core_area_um2,26407.3
hauyne_vpu_1ghz,die_area_um2,26593.9
hauyne_vpu_1ghz,die_width_per_height,4.49123
hauyne_vpu_1ghz,excepted_endpoints,320
hauyne_vpu_1ghz,exceptions,16
hauyne_vpu_1ghz,hold_slack_ns,0.008157
hauyne_vpu_1ghz,max_delays_ns,12.5
hauyne_vpu_1ghz,period_ns,1
hauyne_vpu_1ghz,power_mw,46.4601
hauyne_vpu_1ghz,setup_slack_ns,0.094518
hauyne_vpu_1ghz,synth_cells,46357
hauyne_vpu_1ghz,timed_endpoints,42578
hauyne_vpu_1ghz,wire_length_um,537806
hauyne_vpu_compact,bench_cycles,3523
hauyne_vpu_compact,bench_ops_per_cycle,2.812
hauyne_vpu_compact,bench_workload_end_ns,5438.3
hauyne_vpu_compact,bench_workload_start_ns,1524.3
hauyne_vpu_compact,cell_area_um2,8691.11
hauyne_vpu_compact,core_area_um2,26521
hauyne_vpu_compact,die_area_um2,26645.8
hauyne_vpu_compact,die_width_per_height,2.00468
hauyne_vpu_compact,excepted_endpoints,320
hauyne_vpu_compact,exceptions,16
hauyne_vpu_compact,hold_slack_ns,0.009597
hauyne_vpu_compact,max_delays_ns,12.5
hauyne_vpu_compact,period_ns,1.111
hauyne_vpu_compact,power_mw,40.1797
hauyne_vpu_compact,setup_slack_ns,0.184738
hauyne_vpu_compact,synth_cells,47253
hauyne_vpu_compact,timed_endpoints,42524
hauyne_vpu_compact,wire_length_um,488522
hauyne_vpu_compact_1ghz,bench_cycles,3523
hauyne_vpu_compact_1ghz,bench_ops_per_cycle,2.812
hauyne_vpu_compact_1ghz,bench_workload_end_ns,5438.3
hauyne_vpu_compact_1ghz,bench_workload_start_ns,1524.3
hauyne_vpu_compact_1ghz,cell_area_um2,8691.11
hauyne_vpu_compact_1ghz,core_area_um2,26521
hauyne_vpu_compact_1ghz,die_area_um2,26645.8
hauyne_vpu_compact_1ghz,die_width_per_height,2.00468
hauyne_vpu_compact_1ghz,excepted_endpoints,320
hauyne_vpu_compact_1ghz,exceptions,16
hauyne_vpu_compact_1ghz,hold_slack_ns,0.009597
hauyne_vpu_compact_1ghz,max_delays_ns,12.5
hauyne_vpu_compact_1ghz,period_ns,1
hauyne_vpu_compact_1ghz,power_mw,41.9293
hauyne_vpu_compact_1ghz,setup_slack_ns,0.073738
hauyne_vpu_compact_1ghz,synth_cells,47253
hauyne_vpu_compact_1ghz,timed_endpoints,42524
hauyne_vpu_compact_1ghz,wire_length_um,488522
hauyne_vpu_compact_eco,bench_cycles,3523
hauyne_vpu_compact_eco,bench_ops_per_cycle,2.812
hauyne_vpu_compact_eco,bench_workload_end_ns,5438.3
hauyne_vpu_compact_eco,bench_workload_start_ns,1524.3
hauyne_vpu_compact_eco,cell_area_um2,8691.11
hauyne_vpu_compact_eco,core_area_um2,26521
hauyne_vpu_compact_eco,die_area_um2,26645.8
hauyne_vpu_compact_eco,die_width_per_height,2.00468
hauyne_vpu_compact_eco,excepted_endpoints,320
hauyne_vpu_compact_eco,exceptions,16
hauyne_vpu_compact_eco,hold_slack_ns,0.009597
hauyne_vpu_compact_eco,max_delays_ns,12.5
hauyne_vpu_compact_eco,period_ns,1.111
hauyne_vpu_compact_eco,power_mw,40.1833
hauyne_vpu_compact_eco,setup_slack_ns,0.184316
hauyne_vpu_compact_eco,synth_cells,47253
hauyne_vpu_compact_eco,timed_endpoints,42526
hauyne_vpu_compact_eco,wire_length_um,488681
hauyne_vpu_compact_eco_1ghz,bench_cycles,3523
hauyne_vpu_compact_eco_1ghz,bench_ops_per_cycle,2.812
hauyne_vpu_compact_eco_1ghz,bench_workload_end_ns,5438.3
hauyne_vpu_compact_eco_1ghz,bench_workload_start_ns,1524.3
hauyne_vpu_compact_eco_1ghz,cell_area_um2,8691.11
hauyne_vpu_compact_eco_1ghz,core_area_um2,26521
hauyne_vpu_compact_eco_1ghz,die_area_um2,26645.8
hauyne_vpu_compact_eco_1ghz,die_width_per_height,2.00468
hauyne_vpu_compact_eco_1ghz,excepted_endpoints,320
hauyne_vpu_compact_eco_1ghz,exceptions,16
hauyne_vpu_compact_eco_1ghz,hold_slack_ns,0.009597
hauyne_vpu_compact_eco_1ghz,max_delays_ns,12.5
hauyne_vpu_compact_eco_1ghz,period_ns,1
hauyne_vpu_compact_eco_1ghz,power_mw,41.9332
hauyne_vpu_compact_eco_1ghz,setup_slack_ns,0.073316
hauyne_vpu_compact_eco_1ghz,synth_cells,47253
hauyne_vpu_compact_eco_1ghz,timed_endpoints,42526
hauyne_vpu_compact_eco_1ghz,wire_length_um,488681
hauyne_vpu_eco,bench_cycles,3523
hauyne_vpu_eco,bench_ops_per_cycle,2.812
hauyne_vpu_eco,bench_workload_end_ns,5438.3
hauyne_vpu_eco,bench_workload_start_ns,1524.3
hauyne_vpu_eco,cell_area_um2,8730.11
hauyne_vpu_eco,core_area_um2,26407.3
hauyne_vpu_eco,die_area_um2,26593.9
hauyne_vpu_eco,die_width_per_height,4.49123
hauyne_vpu_eco,excepted_endpoints,320
hauyne_vpu_eco,exceptions,16
hauyne_vpu_eco,hold_slack_ns,0.008157
hauyne_vpu_eco,max_delays_ns,12.5
hauyne_vpu_eco,period_ns,1.111
hauyne_vpu_eco,power_mw,44.5151
hauyne_vpu_eco,setup_slack_ns,0.205536
hauyne_vpu_eco,synth_cells,46357
hauyne_vpu_eco,timed_endpoints,42580
hauyne_vpu_eco,wire_length_um,537969
hauyne_vpu_eco_1ghz,bench_cycles,3523
hauyne_vpu_eco_1ghz,bench_ops_per_cycle,2.812
hauyne_vpu_eco_1ghz,bench_workload_end_ns,5438.3
hauyne_vpu_eco_1ghz,bench_workload_start_ns,1524.3
hauyne_vpu_eco_1ghz,cell_area_um2,8730.11
hauyne_vpu_eco_1ghz,core_area_um2,26407.3
hauyne_vpu_eco_1ghz,die_area_um2,26593.9
hauyne_vpu_eco_1ghz,die_width_per_height,4.49123
hauyne_vpu_eco_1ghz,excepted_endpoints,320
hauyne_vpu_eco_1ghz,exceptions,16
hauyne_vpu_eco_1ghz,hold_slack_ns,0.008157
hauyne_vpu_eco_1ghz,max_delays_ns,12.5
hauyne_vpu_eco_1ghz,period_ns,1
hauyne_vpu_eco_1ghz,power_mw,46.4624
hauyne_vpu_eco_1ghz,setup_slack_ns,0.094536
hauyne_vpu_eco_1ghz,synth_cells,46357
hauyne_vpu_eco_1ghz,timed_endpoints,42580
hauyne_vpu_eco_1ghz,wire_length_um,537969
