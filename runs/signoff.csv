name,figure,value
tcu_slice,bench_slice_records_per_cycle,4
tcu_slice,bench_workload_capture_start_ns,2745.1
tcu_slice,bench_workload_drain_end_ns,14210.2
tcu_slice,cell_area_um2,3941.92
tcu_slice,core_area_um2,12603.2
tcu_slice,die_area_um2,14844
tcu_slice,excepted_endpoints,1452
tcu_slice,exceptions,24
tcu_slice,hold_slack_ns,0.009103
tcu_slice,max_delays_ns,11.343
tcu_slice,period_ns,0.943
tcu_slice,power_mw,63.3859
tcu_slice,setup_slack_ns,0.112898
tcu_slice,synth_cells,20559
tcu_slice,timed_endpoints,22754
tcu_slice,wire_length_um,269884
tcu_slice-eco,bench_slice_records_per_cycle,4
tcu_slice-eco,bench_workload_capture_start_ns,2745.1
tcu_slice-eco,bench_workload_drain_end_ns,14210.2
tcu_slice-eco,cell_area_um2,4005.55
tcu_slice-eco,core_area_um2,12603.2
tcu_slice-eco,die_area_um2,14844
tcu_slice-eco,eco_touched_cells,383
tcu_slice-eco,excepted_endpoints,1460
tcu_slice-eco,exceptions,24
tcu_slice-eco,hold_slack_ns,0.008977
tcu_slice-eco,max_delays_ns,11.343
tcu_slice-eco,period_ns,0.943
tcu_slice-eco,power_mw,63.5253
tcu_slice-eco,setup_slack_ns,0.101169
tcu_slice-eco,synth_cells,20933
tcu_slice-eco,timed_endpoints,23066
tcu_slice-eco,wire_length_um,276619
tcu_top,bench_slice_records_per_cycle,4
tcu_top,bench_workload_capture_start_ns,2745.1
tcu_top,bench_workload_drain_end_ns,14210.2
tcu_top,cell_area_um2,1685.59
tcu_top,core_area_um2,67685.6
tcu_top,die_area_um2,67686.1
tcu_top,excepted_endpoints,4026
tcu_top,exceptions,24
tcu_top,hold_slack_ns,0.009524
tcu_top,max_delays_ns,10.943
tcu_top,period_ns,0.943
tcu_top,power_mw,257.376
tcu_top,setup_slack_ns,0.056211
tcu_top,synth_cells,7250
tcu_top,timed_endpoints,12800
tcu_top,wire_length_um,107249
tcu_top-eco,bench_slice_records_per_cycle,4
tcu_top-eco,bench_workload_capture_start_ns,2745.1
tcu_top-eco,bench_workload_drain_end_ns,14210.2
tcu_top-eco,cell_area_um2,1685.59
tcu_top-eco,core_area_um2,67685.6
tcu_top-eco,die_area_um2,67686.1
tcu_top-eco,excepted_endpoints,4026
tcu_top-eco,exceptions,24
tcu_top-eco,hold_slack_ns,0.009524
tcu_top-eco,max_delays_ns,10.943
tcu_top-eco,period_ns,0.943
tcu_top-eco,power_mw,257.934
tcu_top-eco,setup_slack_ns,0.056211
tcu_top-eco,synth_cells,7250
tcu_top-eco,timed_endpoints,12800
tcu_top-eco,wire_length_um,107249
