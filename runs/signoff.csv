name,figure,value
tcu_slice,bench_slice_records_per_cycle,4
tcu_slice,bench_workload_capture_start_ns,2745.1
tcu_slice,bench_workload_drain_end_ns,14210.2
tcu_slice,cell_area_um2,3857.66
tcu_slice,core_area_um2,12603.2
tcu_slice,die_area_um2,14844
tcu_slice,excepted_endpoints,1460
tcu_slice,exceptions,24
tcu_slice,hold_slack_ns,0.009057
tcu_slice,max_delays_ns,11.343
tcu_slice,period_ns,0.943
tcu_slice,power_mw,54.7386
tcu_slice,setup_slack_ns,0.099871
tcu_slice,synth_cells,19977
tcu_slice,timed_endpoints,22944
tcu_slice,wire_length_um,286983
tcu_slice-eco,bench_slice_records_per_cycle,4
tcu_slice-eco,bench_workload_capture_start_ns,2745.1
tcu_slice-eco,bench_workload_drain_end_ns,14210.2
tcu_slice-eco,cell_area_um2,3927.11
tcu_slice-eco,core_area_um2,12603.2
tcu_slice-eco,die_area_um2,14844
tcu_slice-eco,eco_touched_cells,440
tcu_slice-eco,excepted_endpoints,1468
tcu_slice-eco,exceptions,24
tcu_slice-eco,hold_slack_ns,0.009253
tcu_slice-eco,max_delays_ns,11.343
tcu_slice-eco,period_ns,0.943
tcu_slice-eco,power_mw,54.8887
tcu_slice-eco,setup_slack_ns,0.082483
tcu_slice-eco,synth_cells,20138
tcu_slice-eco,timed_endpoints,23256
tcu_slice-eco,wire_length_um,299693
tcu_slice-metal,bench_slice_records_per_cycle,4
tcu_slice-metal,bench_workload_capture_start_ns,2745.1
tcu_slice-metal,bench_workload_drain_end_ns,14210.2
tcu_slice-metal,cell_area_um2,3927.11
tcu_slice-metal,core_area_um2,12603.2
tcu_slice-metal,die_area_um2,14844
tcu_slice-metal,excepted_endpoints,1468
tcu_slice-metal,exceptions,24
tcu_slice-metal,hold_slack_ns,0.009278
tcu_slice-metal,max_delays_ns,11.343
tcu_slice-metal,period_ns,0.943
tcu_slice-metal,power_mw,54.8891
tcu_slice-metal,setup_slack_ns,0.026242
tcu_slice-metal,synth_cells,20293
tcu_slice-metal,timed_endpoints,23258
tcu_slice-metal,wire_length_um,300180
tcu_top,bench_slice_records_per_cycle,4
tcu_top,bench_workload_capture_start_ns,2745.1
tcu_top,bench_workload_drain_end_ns,14210.2
tcu_top,cell_area_um2,1465.33
tcu_top,core_area_um2,67685.6
tcu_top,die_area_um2,67686.1
tcu_top,excepted_endpoints,4026
tcu_top,exceptions,24
tcu_top,hold_slack_ns,0.011628
tcu_top,max_delays_ns,10.943
tcu_top,period_ns,0.943
tcu_top,power_mw,220.612
tcu_top,setup_slack_ns,0.0739
tcu_top,synth_cells,5158
tcu_top,timed_endpoints,12858
tcu_top,wire_length_um,102197
tcu_top-eco,bench_slice_records_per_cycle,4
tcu_top-eco,bench_workload_capture_start_ns,2745.1
tcu_top-eco,bench_workload_drain_end_ns,14210.2
tcu_top-eco,cell_area_um2,1465.33
tcu_top-eco,core_area_um2,67685.6
tcu_top-eco,die_area_um2,67686.1
tcu_top-eco,excepted_endpoints,4026
tcu_top-eco,exceptions,24
tcu_top-eco,hold_slack_ns,0.011628
tcu_top-eco,max_delays_ns,10.943
tcu_top-eco,period_ns,0.943
tcu_top-eco,power_mw,221.212
tcu_top-eco,setup_slack_ns,0.0739
tcu_top-eco,synth_cells,5158
tcu_top-eco,timed_endpoints,12858
tcu_top-eco,wire_length_um,102197
tcu_top-metal,bench_slice_records_per_cycle,4
tcu_top-metal,bench_workload_capture_start_ns,2745.1
tcu_top-metal,bench_workload_drain_end_ns,14210.2
tcu_top-metal,cell_area_um2,1465.33
tcu_top-metal,core_area_um2,67685.6
tcu_top-metal,die_area_um2,67686.1
tcu_top-metal,excepted_endpoints,4026
tcu_top-metal,exceptions,24
tcu_top-metal,hold_slack_ns,0.011628
tcu_top-metal,max_delays_ns,10.943
tcu_top-metal,period_ns,0.943
tcu_top-metal,power_mw,221.214
tcu_top-metal,setup_slack_ns,0.0739
tcu_top-metal,synth_cells,5158
tcu_top-metal,timed_endpoints,12858
tcu_top-metal,wire_length_um,102197
