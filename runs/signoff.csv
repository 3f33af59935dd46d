name,figure,value
rmap,bench_cycles,29721
rmap,bench_cycles_per_request,2
rmap,bench_latency_cycles,8
rmap,bench_objects_per_cycle,4
rmap,bench_requests,1024
rmap,bench_slots,4
rmap,bench_traffic_end_ns,368186
rmap,bench_traffic_start_ns,342648
rmap,cell_area_um2,443518
rmap,core_area_um2,4.21909e+06
rmap,die_area_um2,4.36868e+06
rmap,excepted_endpoints,414
rmap,exceptions,14
rmap,hold_slack_ns,0.095994
rmap,max_delays_ns,52.475
rmap,period_ns,12.475
rmap,power_mw,109.817
rmap,setup_slack_ns,0.582656
rmap,slot_use,1
rmap,synth_cells,32512
rmap,timed_endpoints,33385
rmap,wire_length_um,3.61669e+06
rmap_displaced,bench_cycles,29721
rmap_displaced,bench_cycles_per_request,2
rmap_displaced,bench_latency_cycles,8
rmap_displaced,bench_objects_per_cycle,4
rmap_displaced,bench_requests,1024
rmap_displaced,bench_slots,4
rmap_displaced,bench_traffic_end_ns,368186
rmap_displaced,bench_traffic_start_ns,342648
rmap_displaced,cell_area_um2,446782
rmap_displaced,core_area_um2,4.21909e+06
rmap_displaced,die_area_um2,4.36868e+06
rmap_displaced,eco_instances,212
rmap_displaced,excepted_endpoints,414
rmap_displaced,exceptions,14
rmap_displaced,hold_slack_ns,0.093962
rmap_displaced,max_delays_ns,52.475
rmap_displaced,period_ns,12.475
rmap_displaced,power_mw,112.32
rmap_displaced,setup_slack_ns,0.456537
rmap_displaced,slot_use,1
rmap_displaced,synth_cells,32573
rmap_displaced,timed_endpoints,33573
rmap_displaced,wire_length_um,3.66475e+06
rmap_eta_flag,bench_cycles,29721
rmap_eta_flag,bench_cycles_per_request,2
rmap_eta_flag,bench_latency_cycles,8
rmap_eta_flag,bench_objects_per_cycle,4
rmap_eta_flag,bench_requests,1024
rmap_eta_flag,bench_slots,4
rmap_eta_flag,bench_traffic_end_ns,368186
rmap_eta_flag,bench_traffic_start_ns,342648
rmap_eta_flag,cell_area_um2,443897
rmap_eta_flag,core_area_um2,4.21909e+06
rmap_eta_flag,die_area_um2,4.36868e+06
rmap_eta_flag,eco_instances,34
rmap_eta_flag,excepted_endpoints,418
rmap_eta_flag,exceptions,14
rmap_eta_flag,hold_slack_ns,0.093023
rmap_eta_flag,max_delays_ns,52.475
rmap_eta_flag,period_ns,12.475
rmap_eta_flag,power_mw,109.894
rmap_eta_flag,setup_slack_ns,0.210843
rmap_eta_flag,slot_use,1
rmap_eta_flag,synth_cells,32519
rmap_eta_flag,timed_endpoints,33397
rmap_eta_flag,wire_length_um,3.6291e+06
rmap_layer_mask,bench_cycles,29721
rmap_layer_mask,bench_cycles_per_request,2
rmap_layer_mask,bench_latency_cycles,8
rmap_layer_mask,bench_objects_per_cycle,4
rmap_layer_mask,bench_requests,1024
rmap_layer_mask,bench_slots,4
rmap_layer_mask,bench_traffic_end_ns,368186
rmap_layer_mask,bench_traffic_start_ns,342648
rmap_layer_mask,cell_area_um2,445689
rmap_layer_mask,core_area_um2,4.21909e+06
rmap_layer_mask,die_area_um2,4.36868e+06
rmap_layer_mask,eco_instances,143
rmap_layer_mask,excepted_endpoints,446
rmap_layer_mask,exceptions,14
rmap_layer_mask,hold_slack_ns,0.092163
rmap_layer_mask,max_delays_ns,52.475
rmap_layer_mask,period_ns,12.475
rmap_layer_mask,power_mw,110.664
rmap_layer_mask,setup_slack_ns,0.566759
rmap_layer_mask,slot_use,1
rmap_layer_mask,synth_cells,32674
rmap_layer_mask,timed_endpoints,33417
rmap_layer_mask,wire_length_um,3.67136e+06
