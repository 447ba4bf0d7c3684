name,figure,value
kfp_lane,bench_axis_cycles_per_segment,16
kfp_lane,bench_cycles,20849
kfp_lane,bench_idle_end_ns,153535
kfp_lane,bench_idle_start_ns,143535
kfp_lane,bench_latency_cycles,86
kfp_lane,bench_msegments_per_s,15.39
kfp_lane,bench_rotate_msegments_per_s,13.646
kfp_lane,bench_workload_end_ns,174620
kfp_lane,bench_workload_start_ns,141351
kfp_lane,cell_area_um2,428251
kfp_lane,core_area_um2,1.08587e+06
kfp_lane,die_area_um2,1.10373e+06
kfp_lane,excepted_endpoints,0
kfp_lane,exceptions,4
kfp_lane,hold_slack_ns,0.078276
kfp_lane,period_ns,8.5
kfp_lane,power_mw,8.59171
kfp_lane,setup_slack_ns,1.11192
kfp_lane,synth_cells,22442
kfp_lane,timed_endpoints,20370
kfp_lane,wire_length_um,1.30884e+06
