name,figure,value
kfp_lane,bench_axis_cycles_per_segment,16
kfp_lane,bench_cycles,20857
kfp_lane,bench_idle_end_ns,145092
kfp_lane,bench_idle_start_ns,135092
kfp_lane,bench_latency_cycles,86
kfp_lane,bench_msegments_per_s,16.352
kfp_lane,bench_rotate_msegments_per_s,14.499
kfp_lane,bench_workload_end_ns,164348
kfp_lane,bench_workload_start_ns,133036
kfp_lane,cell_area_um2,432929
kfp_lane,core_area_um2,1.08587e+06
kfp_lane,die_area_um2,1.10373e+06
kfp_lane,excepted_endpoints,0
kfp_lane,exceptions,4
kfp_lane,hold_slack_ns,0.048477
kfp_lane,period_ns,8
kfp_lane,power_mw,44.4864
kfp_lane,setup_slack_ns,0.673164
kfp_lane,synth_cells,22571
kfp_lane,timed_endpoints,20366
kfp_lane,wire_length_um,1.36363e+06
kfp_top,bench_axis_cycles_per_segment,16
kfp_top,bench_cycles,20857
kfp_top,bench_idle_end_ns,145092
kfp_top,bench_idle_start_ns,135092
kfp_top,bench_latency_cycles,86
kfp_top,bench_msegments_per_s,16.352
kfp_top,bench_rotate_msegments_per_s,14.499
kfp_top,bench_workload_end_ns,164348
kfp_top,bench_workload_start_ns,133036
kfp_top,cell_area_um2,549614
kfp_top,core_area_um2,5.67187e+06
kfp_top,die_area_um2,5.75342e+06
kfp_top,excepted_endpoints,3688
kfp_top,exceptions,12
kfp_top,hold_slack_ns,0.0996
kfp_top,max_delays_ns,8
kfp_top,period_ns,8
kfp_top,power_mw,224.275
kfp_top,setup_slack_ns,0.311299
kfp_top,synth_cells,34150
kfp_top,timed_endpoints,19220
kfp_top,wire_length_um,2.20891e+06
kfp_top_eco,bench_axis_cycles_per_segment,16
kfp_top_eco,bench_cycles,20857
kfp_top_eco,bench_idle_end_ns,145092
kfp_top_eco,bench_idle_start_ns,135092
kfp_top_eco,bench_latency_cycles,86
kfp_top_eco,bench_msegments_per_s,16.352
kfp_top_eco,bench_rotate_msegments_per_s,14.499
kfp_top_eco,bench_workload_end_ns,164348
kfp_top_eco,bench_workload_start_ns,133036
kfp_top_eco,cell_area_um2,550030
kfp_top_eco,core_area_um2,5.67187e+06
kfp_top_eco,die_area_um2,5.75342e+06
kfp_top_eco,excepted_endpoints,3694
kfp_top_eco,exceptions,12
kfp_top_eco,hold_slack_ns,0.09964
kfp_top_eco,max_delays_ns,8
kfp_top_eco,period_ns,8
kfp_top_eco,power_mw,224.291
kfp_top_eco,setup_slack_ns,0.311283
kfp_top_eco,synth_cells,34177
kfp_top_eco,timed_endpoints,19232
kfp_top_eco,wire_length_um,2.21313e+06
