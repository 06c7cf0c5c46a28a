name,figure,value
coastline_npu,bench_cycles,15880
coastline_npu,bench_full_load_end_ns,9979.78
coastline_npu,bench_full_load_start_ns,1283.22
coastline_npu,bench_idle_end_ns,12539.3
coastline_npu,bench_idle_start_ns,10657.3
coastline_npu,bench_narrow_end_ns,14415.6
coastline_npu,bench_narrow_start_ns,13203.2
coastline_npu,bench_weights_per_lane_cycle,3.989
coastline_npu,bench_weights_per_lane_cycle_one_row,3.938
coastline_npu,cell_area_um2,11107
coastline_npu,core_area_um2,34106.7
coastline_npu,die_area_um2,35721
coastline_npu,excepted_endpoints,1354
coastline_npu,exceptions,10
coastline_npu,full_load_window_ns,8696.56
coastline_npu,hold_slack_ns,0.014
coastline_npu,max_delays_ns,0.941
coastline_npu,period_ns,0.941
coastline_npu,power_mw,58.36
coastline_npu,setup_slack_ns,0.031995
coastline_npu,standard_cell_power_mw,18.2979
coastline_npu,synth_cells,58141
coastline_npu,timed_endpoints,53986
coastline_npu,wire_length_um,833176
coastline_npu_1200,bench_cycles,16030
coastline_npu_1200,bench_full_load_end_ns,8872.7
coastline_npu_1200,bench_full_load_start_ns,1173.22
coastline_npu_1200,bench_idle_end_ns,11181.8
coastline_npu_1200,bench_idle_start_ns,9515.78
coastline_npu_1200,bench_narrow_end_ns,12855.3
coastline_npu_1200,bench_narrow_start_ns,11783.2
coastline_npu_1200,bench_weights_per_lane_cycle,3.988
coastline_npu_1200,bench_weights_per_lane_cycle_one_row,3.936
coastline_npu_1200,cell_area_um2,11215.8
coastline_npu_1200,core_area_um2,34106.7
coastline_npu_1200,die_area_um2,35721
coastline_npu_1200,excepted_endpoints,1354
coastline_npu_1200,exceptions,10
coastline_npu_1200,full_load_window_ns,7699.48
coastline_npu_1200,hold_slack_ns,0.008522
coastline_npu_1200,max_delays_ns,0.833
coastline_npu_1200,period_ns,0.833
coastline_npu_1200,power_mw,63.4695
coastline_npu_1200,setup_slack_ns,0.010813
coastline_npu_1200,standard_cell_energy_pj,157097
coastline_npu_1200,synth_cells,58876
coastline_npu_1200,timed_endpoints,53986
coastline_npu_1200,wire_length_um,799586
coastline_npu_compact,bench_cycles,15880
coastline_npu_compact,bench_full_load_end_ns,9979.78
coastline_npu_compact,bench_full_load_start_ns,1283.22
coastline_npu_compact,bench_idle_end_ns,12539.3
coastline_npu_compact,bench_idle_start_ns,10657.3
coastline_npu_compact,bench_narrow_end_ns,14415.6
coastline_npu_compact,bench_narrow_start_ns,13203.2
coastline_npu_compact,bench_weights_per_lane_cycle,3.989
coastline_npu_compact,bench_weights_per_lane_cycle_one_row,3.938
coastline_npu_compact,cell_area_um2,10974.5
coastline_npu_compact,core_area_um2,25895.2
coastline_npu_compact,die_area_um2,27304.3
coastline_npu_compact,excepted_endpoints,1354
coastline_npu_compact,exceptions,10
coastline_npu_compact,full_load_window_ns,8696.56
coastline_npu_compact,hold_slack_ns,0.01425
coastline_npu_compact,max_delays_ns,0.941
coastline_npu_compact,period_ns,0.941
coastline_npu_compact,power_mw,54.9382
coastline_npu_compact,setup_slack_ns,0.023447
coastline_npu_compact,standard_cell_energy_pj,129640
coastline_npu_compact,synth_cells,58333
coastline_npu_compact,timed_endpoints,53986
coastline_npu_compact,wire_length_um,423540
coastline_npu_irq_enable,bench_cycles,15880
coastline_npu_irq_enable,bench_full_load_end_ns,9979.78
coastline_npu_irq_enable,bench_full_load_start_ns,1283.22
coastline_npu_irq_enable,bench_idle_end_ns,12539.3
coastline_npu_irq_enable,bench_idle_start_ns,10657.3
coastline_npu_irq_enable,bench_narrow_end_ns,14415.6
coastline_npu_irq_enable,bench_narrow_start_ns,13203.2
coastline_npu_irq_enable,bench_weights_per_lane_cycle,3.989
coastline_npu_irq_enable,cell_area_um2,11116.5
coastline_npu_irq_enable,core_area_um2,34106.7
coastline_npu_irq_enable,die_area_um2,35721
coastline_npu_irq_enable,excepted_endpoints,1352
coastline_npu_irq_enable,exceptions,10
coastline_npu_irq_enable,hold_slack_ns,0.013359
coastline_npu_irq_enable,max_delays_ns,0.941
coastline_npu_irq_enable,period_ns,0.941
coastline_npu_irq_enable,power_mw,60.8684
coastline_npu_irq_enable,setup_slack_ns,0.036001
coastline_npu_irq_enable,synth_cells,60484
coastline_npu_irq_enable,timed_endpoints,55688
coastline_npu_irq_enable,wire_length_um,814465
