name,figure,value
tcu_slice,bench_slice_records_per_cycle,4
tcu_slice,bench_workload_capture_start_ns,2745.1
tcu_slice,bench_workload_drain_end_ns,14210.2
tcu_slice,cell_area_um2,3832.4
tcu_slice,core_area_um2,12603.2
tcu_slice,die_area_um2,14844
tcu_slice,excepted_endpoints,12172
tcu_slice,exceptions,25
tcu_slice,hold_slack_ns,0.009428
tcu_slice,max_delays_ns,11.343
tcu_slice,period_ns,0.943
tcu_slice,power_mw,54.6025
tcu_slice,setup_slack_ns,0.157343
tcu_slice,synth_cells,20297
tcu_slice,timed_endpoints,28556
tcu_slice,wire_length_um,289493
tcu_slice-1200,bench_slice_records_per_cycle,4
tcu_slice-1200,bench_workload_capture_start_ns,2734.8
tcu_slice-1200,bench_workload_drain_end_ns,12910.2
tcu_slice-1200,cell_area_um2,3832.4
tcu_slice-1200,core_area_um2,12603.2
tcu_slice-1200,die_area_um2,14844
tcu_slice-1200,excepted_endpoints,12172
tcu_slice-1200,exceptions,25
tcu_slice-1200,hold_slack_ns,0.009428
tcu_slice-1200,max_delays_ns,11.233
tcu_slice-1200,period_ns,0.833
tcu_slice-1200,power_mw,58.1141
tcu_slice-1200,setup_slack_ns,0.047343
tcu_slice-1200,synth_cells,20297
tcu_slice-1200,timed_endpoints,28556
tcu_slice-1200,wire_length_um,289493
tcu_slice-eco,bench_slice_records_per_cycle,4
tcu_slice-eco,bench_workload_capture_start_ns,2745.1
tcu_slice-eco,bench_workload_drain_end_ns,14210.2
tcu_slice-eco,cell_area_um2,3897.86
tcu_slice-eco,core_area_um2,12603.2
tcu_slice-eco,die_area_um2,14844
tcu_slice-eco,eco_touched_cells,400
tcu_slice-eco,excepted_endpoints,12336
tcu_slice-eco,exceptions,25
tcu_slice-eco,hold_slack_ns,0.008357
tcu_slice-eco,max_delays_ns,11.343
tcu_slice-eco,period_ns,0.943
tcu_slice-eco,power_mw,54.7515
tcu_slice-eco,setup_slack_ns,0.154244
tcu_slice-eco,synth_cells,20055
tcu_slice-eco,timed_endpoints,28946
tcu_slice-eco,wire_length_um,295759
tcu_slice-metal,bench_slice_records_per_cycle,4
tcu_slice-metal,bench_workload_capture_start_ns,2745.1
tcu_slice-metal,bench_workload_drain_end_ns,14210.2
tcu_slice-metal,cell_area_um2,3897.86
tcu_slice-metal,core_area_um2,12603.2
tcu_slice-metal,die_area_um2,14844
tcu_slice-metal,excepted_endpoints,12336
tcu_slice-metal,exceptions,25
tcu_slice-metal,hold_slack_ns,0.008356
tcu_slice-metal,max_delays_ns,11.343
tcu_slice-metal,period_ns,0.943
tcu_slice-metal,power_mw,54.7521
tcu_slice-metal,setup_slack_ns,0.153397
tcu_slice-metal,synth_cells,20015
tcu_slice-metal,timed_endpoints,28948
tcu_slice-metal,wire_length_um,296221
tcu_slice-metal-1200,bench_slice_records_per_cycle,4
tcu_slice-metal-1200,bench_workload_capture_start_ns,2734.8
tcu_slice-metal-1200,bench_workload_drain_end_ns,12910.2
tcu_slice-metal-1200,cell_area_um2,3897.86
tcu_slice-metal-1200,core_area_um2,12603.2
tcu_slice-metal-1200,die_area_um2,14844
tcu_slice-metal-1200,excepted_endpoints,12336
tcu_slice-metal-1200,exceptions,25
tcu_slice-metal-1200,hold_slack_ns,0.008356
tcu_slice-metal-1200,max_delays_ns,11.233
tcu_slice-metal-1200,period_ns,0.833
tcu_slice-metal-1200,power_mw,58.2824
tcu_slice-metal-1200,setup_slack_ns,0.043397
tcu_slice-metal-1200,synth_cells,20015
tcu_slice-metal-1200,timed_endpoints,28948
tcu_slice-metal-1200,wire_length_um,296221
tcu_top,bench_slice_records_per_cycle,4
tcu_top,bench_workload_capture_start_ns,2745.1
tcu_top,bench_workload_drain_end_ns,14210.2
tcu_top,cell_area_um2,1538.6
tcu_top,core_area_um2,67685.6
tcu_top,die_area_um2,67686.1
tcu_top,excepted_endpoints,8648
tcu_top,exceptions,25
tcu_top,hold_slack_ns,0.011734
tcu_top,max_delays_ns,10.943
tcu_top,period_ns,0.943
tcu_top,power_mw,220.203
tcu_top,setup_slack_ns,0.144784
tcu_top,synth_cells,5324
tcu_top,timed_endpoints,15951
tcu_top,wire_length_um,107992
tcu_top-1200,bench_slice_records_per_cycle,4
tcu_top-1200,bench_workload_capture_start_ns,2734.8
tcu_top-1200,bench_workload_drain_end_ns,12910.2
tcu_top-1200,cell_area_um2,1538.6
tcu_top-1200,core_area_um2,67685.6
tcu_top-1200,die_area_um2,67686.1
tcu_top-1200,excepted_endpoints,8648
tcu_top-1200,exceptions,25
tcu_top-1200,hold_slack_ns,0.011734
tcu_top-1200,max_delays_ns,10.833
tcu_top-1200,period_ns,0.833
tcu_top-1200,power_mw,234.433
tcu_top-1200,setup_slack_ns,0.034784
tcu_top-1200,synth_cells,5324
tcu_top-1200,timed_endpoints,15951
tcu_top-1200,wire_length_um,107992
tcu_top-eco,bench_slice_records_per_cycle,4
tcu_top-eco,bench_workload_capture_start_ns,2745.1
tcu_top-eco,bench_workload_drain_end_ns,14210.2
tcu_top-eco,cell_area_um2,1538.6
tcu_top-eco,core_area_um2,67685.6
tcu_top-eco,die_area_um2,67686.1
tcu_top-eco,excepted_endpoints,8648
tcu_top-eco,exceptions,25
tcu_top-eco,hold_slack_ns,0.011734
tcu_top-eco,max_delays_ns,10.943
tcu_top-eco,period_ns,0.943
tcu_top-eco,power_mw,220.799
tcu_top-eco,setup_slack_ns,0.144784
tcu_top-eco,synth_cells,5324
tcu_top-eco,timed_endpoints,15951
tcu_top-eco,wire_length_um,107992
tcu_top-metal,bench_slice_records_per_cycle,4
tcu_top-metal,bench_workload_capture_start_ns,2745.1
tcu_top-metal,bench_workload_drain_end_ns,14210.2
tcu_top-metal,cell_area_um2,1538.6
tcu_top-metal,core_area_um2,67685.6
tcu_top-metal,die_area_um2,67686.1
tcu_top-metal,excepted_endpoints,8648
tcu_top-metal,exceptions,25
tcu_top-metal,hold_slack_ns,0.011734
tcu_top-metal,max_delays_ns,10.943
tcu_top-metal,period_ns,0.943
tcu_top-metal,power_mw,220.801
tcu_top-metal,setup_slack_ns,0.144784
tcu_top-metal,synth_cells,5324
tcu_top-metal,timed_endpoints,15951
tcu_top-metal,wire_length_um,107992
tcu_top-metal-1200,bench_slice_records_per_cycle,4
tcu_top-metal-1200,bench_workload_capture_start_ns,2734.8
tcu_top-metal-1200,bench_workload_drain_end_ns,12910.2
tcu_top-metal-1200,cell_area_um2,1538.6
tcu_top-metal-1200,core_area_um2,67685.6
tcu_top-metal-1200,die_area_um2,67686.1
tcu_top-metal-1200,excepted_endpoints,8648
tcu_top-metal-1200,exceptions,25
tcu_top-metal-1200,hold_slack_ns,0.011734
tcu_top-metal-1200,max_delays_ns,10.833
tcu_top-metal-1200,period_ns,0.833
tcu_top-metal-1200,power_mw,235.106
tcu_top-metal-1200,setup_slack_ns,0.034784
tcu_top-metal-1200,synth_cells,5324
tcu_top-metal-1200,timed_endpoints,15951
tcu_top-metal-1200,wire_length_um,107992
