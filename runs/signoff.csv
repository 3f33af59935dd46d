name,figure,value
rmap,bench_cycles,29721
rmap,bench_cycles_per_request,2
rmap,bench_latency_cycles,8
rmap,bench_objects_per_cycle,4
rmap,bench_requests,1024
rmap,bench_slots,4
rmap,bench_traffic_end_ns,368186
rmap,bench_traffic_start_ns,342648
rmap,cell_area_um2,444161
rmap,core_area_um2,4.20131e+06
rmap,die_area_um2,4.35072e+06
rmap,excepted_endpoints,414
rmap,exceptions,14
rmap,hold_slack_ns,0.081986
rmap,max_delays_ns,52.475
rmap,period_ns,12.475
rmap,power_mw,109.699
rmap,setup_slack_ns,0.448026
rmap,slot_use,1
rmap,synth_cells,32512
rmap,timed_endpoints,33381
rmap,wire_length_um,3.72441e+06
rmap_displaced,bench_cycles,29721
rmap_displaced,bench_cycles_per_request,2
rmap_displaced,bench_latency_cycles,8
rmap_displaced,bench_objects_per_cycle,4
rmap_displaced,bench_requests,1024
rmap_displaced,bench_slots,4
rmap_displaced,bench_traffic_end_ns,368186
rmap_displaced,bench_traffic_start_ns,342648
rmap_displaced,cell_area_um2,447498
rmap_displaced,core_area_um2,4.20131e+06
rmap_displaced,die_area_um2,4.35072e+06
rmap_displaced,eco_instances,223
rmap_displaced,excepted_endpoints,414
rmap_displaced,exceptions,14
rmap_displaced,hold_slack_ns,0.086612
rmap_displaced,max_delays_ns,52.475
rmap_displaced,period_ns,12.475
rmap_displaced,power_mw,112.155
rmap_displaced,setup_slack_ns,0.305429
rmap_displaced,slot_use,1
rmap_displaced,synth_cells,32573
rmap_displaced,timed_endpoints,33569
rmap_displaced,wire_length_um,3.77307e+06
rmap_eta_flag,bench_cycles,29721
rmap_eta_flag,bench_cycles_per_request,2
rmap_eta_flag,bench_latency_cycles,8
rmap_eta_flag,bench_objects_per_cycle,4
rmap_eta_flag,bench_requests,1024
rmap_eta_flag,bench_slots,4
rmap_eta_flag,bench_traffic_end_ns,368186
rmap_eta_flag,bench_traffic_start_ns,342648
rmap_eta_flag,cell_area_um2,444699
rmap_eta_flag,core_area_um2,4.20131e+06
rmap_eta_flag,die_area_um2,4.35072e+06
rmap_eta_flag,eco_instances,51
rmap_eta_flag,excepted_endpoints,418
rmap_eta_flag,exceptions,14
rmap_eta_flag,hold_slack_ns,0.082765
rmap_eta_flag,max_delays_ns,52.475
rmap_eta_flag,period_ns,12.475
rmap_eta_flag,power_mw,109.78
rmap_eta_flag,setup_slack_ns,0.256108
rmap_eta_flag,slot_use,1
rmap_eta_flag,synth_cells,32519
rmap_eta_flag,timed_endpoints,33393
rmap_eta_flag,wire_length_um,3.73734e+06
