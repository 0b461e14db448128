name,figure,value
tcu_slice,bench_slice_records_per_cycle,4
tcu_slice,bench_workload_capture_start_ns,2745.1
tcu_slice,bench_workload_drain_end_ns,14210.2
tcu_slice,cell_area_um2,3810.51
tcu_slice,core_area_um2,12603.2
tcu_slice,die_area_um2,14844
tcu_slice,excepted_endpoints,1452
tcu_slice,exceptions,24
tcu_slice,hold_slack_ns,0.007697
tcu_slice,max_delays_ns,11.343
tcu_slice,period_ns,0.943
tcu_slice,power_mw,62.8703
tcu_slice,setup_slack_ns,0.134349
tcu_slice,synth_cells,20391
tcu_slice,timed_endpoints,22622
tcu_slice,wire_length_um,256025
tcu_top,bench_slice_records_per_cycle,4
tcu_top,bench_workload_capture_start_ns,2745.1
tcu_top,bench_workload_drain_end_ns,14210.2
tcu_top,cell_area_um2,1665.25
tcu_top,core_area_um2,67685.6
tcu_top,die_area_um2,67686.1
tcu_top,excepted_endpoints,4002
tcu_top,exceptions,24
tcu_top,hold_slack_ns,0.011968
tcu_top,max_delays_ns,10.943
tcu_top,period_ns,0.943
tcu_top,power_mw,256.024
tcu_top,setup_slack_ns,0.083635
tcu_top,synth_cells,6451
tcu_top,timed_endpoints,12224
tcu_top,wire_length_um,106147
