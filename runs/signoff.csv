name,figure,value
incheon_qtr,bench_angle_latency_cycles,22
incheon_qtr,bench_idle_end_ns,35974
incheon_qtr,bench_idle_start_ns,11354
incheon_qtr,bench_loop_latency_cycles,23
incheon_qtr,bench_samples_per_cycle,1
incheon_qtr,cell_area_um2,1.0477e+06
incheon_qtr,core_area_um2,3.16951e+06
incheon_qtr,die_area_um2,3.2856e+06
incheon_qtr,excepted_endpoints,16750
incheon_qtr,exceptions,16
incheon_qtr,hold_slack_ns,0.05918
incheon_qtr,max_delays_ns,8.5
incheon_qtr,period_ns,8.51
incheon_qtr,power_mw,78.1441
incheon_qtr,setup_slack_ns,-0.42523
incheon_qtr,synth_cells,53427
incheon_qtr,timed_endpoints,49993
incheon_qtr,wire_length_um,4.54084e+06
incheon_qtr_sky130,bench_angle_latency_cycles,22
incheon_qtr_sky130,bench_idle_end_ns,47474
incheon_qtr_sky130,bench_idle_start_ns,15474
incheon_qtr_sky130,bench_loop_latency_cycles,23
incheon_qtr_sky130,bench_samples_per_cycle,1
incheon_qtr_sky130,bench_workload_end_ns,121374
incheon_qtr_sky130,bench_workload_start_ns,4363
incheon_qtr_sky130,synth_cells,41012
