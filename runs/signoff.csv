name,figure,value
incheon_qtr,bench_angle_latency_cycles,22
incheon_qtr,bench_coincident_loop_latency_cycles,45
incheon_qtr,bench_idle_end_ns,39254
incheon_qtr,bench_idle_start_ns,11834
incheon_qtr,bench_loop_latency_cycles,23
incheon_qtr,bench_samples_per_cycle,1
incheon_qtr,bench_workload_end_ns,89514
incheon_qtr,bench_workload_start_ns,3821
incheon_qtr,cell_area_um2,1.09363e+06
incheon_qtr,core_area_um2,3.16951e+06
incheon_qtr,die_area_um2,3.2856e+06
incheon_qtr,excepted_endpoints,8748
incheon_qtr,exceptions,15
incheon_qtr,hold_slack_ns,0.055226
incheon_qtr,max_delays_ns,8.5
incheon_qtr,period_ns,8.51
incheon_qtr,power_mw,81.2228
incheon_qtr,setup_slack_ns,0.372553
incheon_qtr,synth_cells,55125
incheon_qtr,timed_endpoints,51182
incheon_qtr,wire_length_um,4.75504e+06
incheon_qtr_four_lane,bench_angle_latency_cycles,24
incheon_qtr_four_lane,bench_coincident_loop_latency_cycles,56
incheon_qtr_four_lane,bench_idle_end_ns,40334
incheon_qtr_four_lane,bench_idle_start_ns,12914
incheon_qtr_four_lane,bench_loop_latency_cycles,23
incheon_qtr_four_lane,bench_samples_per_cycle,1
incheon_qtr_four_lane,bench_workload_end_ns,90254
incheon_qtr_four_lane,bench_workload_start_ns,4561
incheon_qtr_four_lane,cell_area_um2,1.41853e+06
incheon_qtr_four_lane,core_area_um2,4.15625e+06
incheon_qtr_four_lane,die_area_um2,4.28415e+06
incheon_qtr_four_lane,excepted_endpoints,11044
incheon_qtr_four_lane,exceptions,15
incheon_qtr_four_lane,hold_slack_ns,0.024862
incheon_qtr_four_lane,max_delays_ns,8.5
incheon_qtr_four_lane,period_ns,8.51
incheon_qtr_four_lane,power_mw,107.1
incheon_qtr_four_lane,setup_slack_ns,0.298471
incheon_qtr_four_lane,synth_cells,69290
incheon_qtr_four_lane,timed_endpoints,65039
incheon_qtr_four_lane,wire_length_um,7.33295e+06
incheon_qtr_four_lane_130,bench_angle_latency_cycles,24
incheon_qtr_four_lane_130,bench_coincident_loop_latency_cycles,56
incheon_qtr_four_lane_130,bench_idle_end_ns,38674
incheon_qtr_four_lane_130,bench_idle_start_ns,12014
incheon_qtr_four_lane_130,bench_loop_latency_cycles,23
incheon_qtr_four_lane_130,bench_samples_per_cycle,1
incheon_qtr_four_lane_130,bench_workload_end_ns,82394
incheon_qtr_four_lane_130,bench_workload_start_ns,4354
incheon_qtr_four_lane_130,cell_area_um2,1.42387e+06
incheon_qtr_four_lane_130,core_area_um2,4.15625e+06
incheon_qtr_four_lane_130,die_area_um2,4.28415e+06
incheon_qtr_four_lane_130,excepted_endpoints,11044
incheon_qtr_four_lane_130,exceptions,15
incheon_qtr_four_lane_130,hold_slack_ns,0.050509
incheon_qtr_four_lane_130,max_delays_ns,7.6
incheon_qtr_four_lane_130,period_ns,7.692
incheon_qtr_four_lane_130,power_mw,111.152
incheon_qtr_four_lane_130,setup_slack_ns,0.31003
incheon_qtr_four_lane_130,synth_cells,69495
incheon_qtr_four_lane_130,timed_endpoints,65039
incheon_qtr_four_lane_130,wire_length_um,7.03728e+06
incheon_qtr_metal_eco,bench_angle_latency_cycles,22
incheon_qtr_metal_eco,bench_coincident_loop_latency_cycles,45
incheon_qtr_metal_eco,bench_idle_end_ns,39254
incheon_qtr_metal_eco,bench_idle_start_ns,11834
incheon_qtr_metal_eco,bench_loop_latency_cycles,23
incheon_qtr_metal_eco,bench_samples_per_cycle,1
incheon_qtr_metal_eco,bench_workload_end_ns,89514
incheon_qtr_metal_eco,bench_workload_start_ns,3821
incheon_qtr_metal_eco,cell_area_um2,1.06775e+06
incheon_qtr_metal_eco,core_area_um2,3.16951e+06
incheon_qtr_metal_eco,die_area_um2,3.2856e+06
incheon_qtr_metal_eco,excepted_endpoints,16802
incheon_qtr_metal_eco,exceptions,16
incheon_qtr_metal_eco,hold_slack_ns,0.059802
incheon_qtr_metal_eco,max_delays_ns,8.5
incheon_qtr_metal_eco,period_ns,8.51
incheon_qtr_metal_eco,power_mw,81.0052
incheon_qtr_metal_eco,setup_slack_ns,0.167874
incheon_qtr_metal_eco,synth_cells,53478
incheon_qtr_metal_eco,timed_endpoints,50149
incheon_qtr_metal_eco,wire_length_um,4.58614e+06
incheon_qtr_sky130,bench_angle_latency_cycles,22
incheon_qtr_sky130,bench_coincident_loop_latency_cycles,45
incheon_qtr_sky130,bench_idle_end_ns,47774
incheon_qtr_sky130,bench_idle_start_ns,15774
incheon_qtr_sky130,bench_loop_latency_cycles,23
incheon_qtr_sky130,bench_samples_per_cycle,1
incheon_qtr_sky130,bench_workload_end_ns,124554
incheon_qtr_sky130,bench_workload_start_ns,4563
incheon_qtr_sky130,synth_cells,42574
incheon_qtr_sky130_four_lane,bench_angle_latency_cycles,24
incheon_qtr_sky130_four_lane,bench_coincident_loop_latency_cycles,56
incheon_qtr_sky130_four_lane,bench_idle_end_ns,49054
incheon_qtr_sky130_four_lane,bench_idle_start_ns,17054
incheon_qtr_sky130_four_lane,bench_loop_latency_cycles,23
incheon_qtr_sky130_four_lane,bench_samples_per_cycle,1
incheon_qtr_sky130_four_lane,bench_workload_end_ns,125414
incheon_qtr_sky130_four_lane,bench_workload_start_ns,5425
incheon_qtr_sky130_four_lane,synth_cells,52095
