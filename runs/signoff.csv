name,figure,value
tcu_slice,bench_slice_records_per_cycle,4
tcu_slice,bench_workload_capture_start_ns,2745.1
tcu_slice,bench_workload_drain_end_ns,14210.2
tcu_slice,cell_area_um2,3804.52
tcu_slice,core_area_um2,12603.2
tcu_slice,die_area_um2,14844
tcu_slice,excepted_endpoints,1460
tcu_slice,exceptions,24
tcu_slice,hold_slack_ns,0.008308
tcu_slice,max_delays_ns,11.343
tcu_slice,period_ns,0.943
tcu_slice,power_mw,54.4101
tcu_slice,setup_slack_ns,0.116546
tcu_slice,synth_cells,19977
tcu_slice,timed_endpoints,22856
tcu_slice,wire_length_um,290300
tcu_slice-eco,bench_slice_records_per_cycle,4
tcu_slice-eco,bench_workload_capture_start_ns,2745.1
tcu_slice-eco,bench_workload_drain_end_ns,14210.2
tcu_slice-eco,cell_area_um2,3870.12
tcu_slice-eco,core_area_um2,12603.2
tcu_slice-eco,die_area_um2,14844
tcu_slice-eco,eco_touched_cells,401
tcu_slice-eco,excepted_endpoints,1468
tcu_slice-eco,exceptions,24
tcu_slice-eco,hold_slack_ns,0.008464
tcu_slice-eco,max_delays_ns,11.343
tcu_slice-eco,period_ns,0.943
tcu_slice-eco,power_mw,54.5643
tcu_slice-eco,setup_slack_ns,0.116546
tcu_slice-eco,synth_cells,20138
tcu_slice-eco,timed_endpoints,23168
tcu_slice-eco,wire_length_um,300897
tcu_top,bench_slice_records_per_cycle,4
tcu_top,bench_workload_capture_start_ns,2745.1
tcu_top,bench_workload_drain_end_ns,14210.2
tcu_top,cell_area_um2,1453.36
tcu_top,core_area_um2,67685.6
tcu_top,die_area_um2,67686.1
tcu_top,excepted_endpoints,4026
tcu_top,exceptions,24
tcu_top,hold_slack_ns,0.013033
tcu_top,max_delays_ns,10.943
tcu_top,period_ns,0.943
tcu_top,power_mw,219.311
tcu_top,setup_slack_ns,0.073822
tcu_top,synth_cells,5162
tcu_top,timed_endpoints,12826
tcu_top,wire_length_um,104007
tcu_top-eco,bench_slice_records_per_cycle,4
tcu_top-eco,bench_workload_capture_start_ns,2745.1
tcu_top-eco,bench_workload_drain_end_ns,14210.2
tcu_top-eco,cell_area_um2,1453.36
tcu_top-eco,core_area_um2,67685.6
tcu_top-eco,die_area_um2,67686.1
tcu_top-eco,excepted_endpoints,4026
tcu_top-eco,exceptions,24
tcu_top-eco,hold_slack_ns,0.013033
tcu_top-eco,max_delays_ns,10.943
tcu_top-eco,period_ns,0.943
tcu_top-eco,power_mw,219.929
tcu_top-eco,setup_slack_ns,0.073822
tcu_top-eco,synth_cells,5162
tcu_top-eco,timed_endpoints,12826
tcu_top-eco,wire_length_um,104007
