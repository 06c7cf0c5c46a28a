name,figure,value
coastline_npu,bench_cycles,15848
coastline_npu,bench_full_load_end_ns,9960.01
coastline_npu,bench_full_load_start_ns,1263.22
coastline_npu,bench_idle_end_ns,12518.6
coastline_npu,bench_idle_start_ns,10636.6
coastline_npu,bench_narrow_end_ns,14395.9
coastline_npu,bench_narrow_start_ns,13183.2
coastline_npu,bench_weights_per_lane_cycle,3.988
coastline_npu,cell_area_um2,11141.5
coastline_npu,core_area_um2,34506.8
coastline_npu,die_area_um2,36130.4
coastline_npu,excepted_endpoints,1348
coastline_npu,exceptions,10
coastline_npu,hold_slack_ns,0.014304
coastline_npu,max_delays_ns,0.941
coastline_npu,period_ns,0.941
coastline_npu,power_mw,61.3853
coastline_npu,setup_slack_ns,0.017991
coastline_npu,synth_cells,61696
coastline_npu,timed_endpoints,55006
coastline_npu,wire_length_um,786645
