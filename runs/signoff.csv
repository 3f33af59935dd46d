name,figure,value
rmap,bench_cycles,29721
rmap,bench_cycles_per_request,2
rmap,bench_latency_cycles,8
rmap,bench_objects_per_cycle,4
rmap,bench_requests,1024
rmap,bench_slots,4
rmap,bench_traffic_end_ns,368186
rmap,bench_traffic_start_ns,342648
rmap,cell_area_um2,446308
rmap,core_area_um2,4.21909e+06
rmap,die_area_um2,4.36868e+06
rmap,excepted_endpoints,414
rmap,exceptions,14
rmap,hold_slack_ns,0.105901
rmap,max_delays_ns,52.475
rmap,period_ns,12.475
rmap,power_mw,110.182
rmap,setup_slack_ns,0.471145
rmap,slot_use,1
rmap,synth_cells,34301
rmap,timed_endpoints,33354
rmap,wire_length_um,3.51242e+06
rmap_displaced,bench_cycles,29721
rmap_displaced,bench_cycles_per_request,2
rmap_displaced,bench_latency_cycles,8
rmap_displaced,bench_objects_per_cycle,4
rmap_displaced,bench_requests,1024
rmap_displaced,bench_slots,4
rmap_displaced,bench_traffic_end_ns,368186
rmap_displaced,bench_traffic_start_ns,342648
rmap_displaced,cell_area_um2,449180
rmap_displaced,core_area_um2,4.21909e+06
rmap_displaced,die_area_um2,4.36868e+06
rmap_displaced,eco_instances,202
rmap_displaced,excepted_endpoints,414
rmap_displaced,exceptions,14
rmap_displaced,hold_slack_ns,0.10175
rmap_displaced,max_delays_ns,52.475
rmap_displaced,period_ns,12.475
rmap_displaced,power_mw,112.394
rmap_displaced,setup_slack_ns,0.233511
rmap_displaced,slot_use,1
rmap_displaced,synth_cells,32932
rmap_displaced,timed_endpoints,33542
rmap_displaced,wire_length_um,3.57717e+06
rmap_eta_flag,bench_cycles,29721
rmap_eta_flag,bench_cycles_per_request,2
rmap_eta_flag,bench_latency_cycles,8
rmap_eta_flag,bench_objects_per_cycle,4
rmap_eta_flag,bench_requests,1024
rmap_eta_flag,bench_slots,4
rmap_eta_flag,bench_traffic_end_ns,368186
rmap_eta_flag,bench_traffic_start_ns,342648
rmap_eta_flag,cell_area_um2,446710
rmap_eta_flag,core_area_um2,4.21909e+06
rmap_eta_flag,die_area_um2,4.36868e+06
rmap_eta_flag,eco_instances,38
rmap_eta_flag,excepted_endpoints,416
rmap_eta_flag,exceptions,14
rmap_eta_flag,hold_slack_ns,0.105848
rmap_eta_flag,max_delays_ns,52.475
rmap_eta_flag,period_ns,12.475
rmap_eta_flag,power_mw,110.253
rmap_eta_flag,setup_slack_ns,0.228013
rmap_eta_flag,slot_use,1
rmap_eta_flag,synth_cells,33092
rmap_eta_flag,timed_endpoints,33366
rmap_eta_flag,wire_length_um,3.52375e+06
rmap_layer_mask,bench_cycles,29721
rmap_layer_mask,bench_cycles_per_request,2
rmap_layer_mask,bench_latency_cycles,8
rmap_layer_mask,bench_objects_per_cycle,4
rmap_layer_mask,bench_requests,1024
rmap_layer_mask,bench_slots,4
rmap_layer_mask,bench_traffic_end_ns,368186
rmap_layer_mask,bench_traffic_start_ns,342648
rmap_layer_mask,cell_area_um2,448524
rmap_layer_mask,core_area_um2,4.21909e+06
rmap_layer_mask,die_area_um2,4.36868e+06
rmap_layer_mask,eco_instances,169
rmap_layer_mask,excepted_endpoints,446
rmap_layer_mask,exceptions,14
rmap_layer_mask,hold_slack_ns,0.107752
rmap_layer_mask,max_delays_ns,52.475
rmap_layer_mask,period_ns,12.475
rmap_layer_mask,power_mw,111.442
rmap_layer_mask,setup_slack_ns,0.19503
rmap_layer_mask,slot_use,1
rmap_layer_mask,synth_cells,33031
rmap_layer_mask,timed_endpoints,33386
rmap_layer_mask,wire_length_um,3.59728e+06
