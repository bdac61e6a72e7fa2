name,figure,value
euporie_swa,bench_group_cycles,16382
euporie_swa,bench_group_cycles_slow_sink,16384
euporie_swa,bench_lanes,2
euporie_swa,bench_region_cycles,73488
euporie_swa,cell_area_um2,12621.3
euporie_swa,core_area_um2,82152.9
euporie_swa,die_area_um2,85342.7
euporie_swa,excepted_endpoints,348
euporie_swa,exceptions,10
euporie_swa,group_cycles_at_two_lanes,16382
euporie_swa,hold_slack_ns,0.006338
euporie_swa,max_delays_ns,10.7407
euporie_swa,period_ns,0.7407
euporie_swa,power_mw,162.424
euporie_swa,setup_slack_ns,0.042127
euporie_swa,synth_cells,69028
euporie_swa,timed_endpoints,79074
euporie_swa,wire_length_um,843284
euporie_swa_1g5,bench_group_cycles,16384
euporie_swa_1g5,bench_group_cycles_slow_sink,16384
euporie_swa_1g5,bench_lanes,2
euporie_swa_1g5,bench_region_cycles,74001
euporie_swa_1g5,cell_area_um2,13560.8
euporie_swa_1g5,core_area_um2,82152.9
euporie_swa_1g5,die_area_um2,85342.7
euporie_swa_1g5,excepted_endpoints,348
euporie_swa_1g5,exceptions,10
euporie_swa_1g5,group_cycles_at_two_lanes,16384
euporie_swa_1g5,hold_slack_ns,0.005451
euporie_swa_1g5,max_delays_ns,10.6666
euporie_swa_1g5,period_ns,0.6666
euporie_swa_1g5,power_mw,119.727
euporie_swa_1g5,setup_slack_ns,0.03776
euporie_swa_1g5,synth_cells,70866
euporie_swa_1g5,timed_endpoints,87774
euporie_swa_1g5,wire_length_um,887174
euporie_swa_1g5_compat,bench_group_cycles,16384
euporie_swa_1g5_compat,bench_group_cycles_slow_sink,16384
euporie_swa_1g5_compat,bench_lanes,2
euporie_swa_1g5_compat,bench_region_cycles,74001
euporie_swa_1g5_compat,cell_area_um2,13560.8
euporie_swa_1g5_compat,core_area_um2,82152.9
euporie_swa_1g5_compat,die_area_um2,85342.7
euporie_swa_1g5_compat,excepted_endpoints,348
euporie_swa_1g5_compat,exceptions,10
euporie_swa_1g5_compat,group_cycles_at_two_lanes,16384
euporie_swa_1g5_compat,hold_slack_ns,0.005451
euporie_swa_1g5_compat,max_delays_ns,10.7407
euporie_swa_1g5_compat,period_ns,0.7407
euporie_swa_1g5_compat,power_mw,107.08
euporie_swa_1g5_compat,setup_slack_ns,0.05683
euporie_swa_1g5_compat,synth_cells,70866
euporie_swa_1g5_compat,timed_endpoints,87774
euporie_swa_1g5_compat,wire_length_um,887174
euporie_swa_1g5_eco,bench_group_cycles,16384
euporie_swa_1g5_eco,bench_group_cycles_slow_sink,16384
euporie_swa_1g5_eco,bench_lanes,2
euporie_swa_1g5_eco,bench_region_cycles,74001
euporie_swa_1g5_eco,cell_area_um2,13560.8
euporie_swa_1g5_eco,core_area_um2,82152.9
euporie_swa_1g5_eco,die_area_um2,85342.7
euporie_swa_1g5_eco,excepted_endpoints,348
euporie_swa_1g5_eco,exceptions,10
euporie_swa_1g5_eco,group_cycles_at_two_lanes,16384
euporie_swa_1g5_eco,hold_slack_ns,0.005451
euporie_swa_1g5_eco,max_delays_ns,10.6666
euporie_swa_1g5_eco,period_ns,0.6666
euporie_swa_1g5_eco,power_mw,118.764
euporie_swa_1g5_eco,setup_slack_ns,0.001949
euporie_swa_1g5_eco,synth_cells,70866
euporie_swa_1g5_eco,timed_endpoints,87774
euporie_swa_1g5_eco,wire_length_um,887174
euporie_swa_eco,bench_group_cycles,16382
euporie_swa_eco,bench_group_cycles_slow_sink,16384
euporie_swa_eco,bench_lanes,2
euporie_swa_eco,bench_region_cycles,73488
euporie_swa_eco,cell_area_um2,12621.3
euporie_swa_eco,core_area_um2,82152.9
euporie_swa_eco,die_area_um2,85342.7
euporie_swa_eco,excepted_endpoints,348
euporie_swa_eco,exceptions,10
euporie_swa_eco,group_cycles_at_two_lanes,16382
euporie_swa_eco,hold_slack_ns,0.006348
euporie_swa_eco,max_delays_ns,10.7407
euporie_swa_eco,period_ns,0.7407
euporie_swa_eco,power_mw,161.538
euporie_swa_eco,setup_slack_ns,0.002002
euporie_swa_eco,synth_cells,69028
euporie_swa_eco,timed_endpoints,79074
euporie_swa_eco,wire_length_um,843284
euporie_swa_l1,bench_group_cycles,32768
euporie_swa_l1,bench_group_cycles_slow_sink,32768
euporie_swa_l1,bench_lanes,1
euporie_swa_l1,bench_region_cycles,139532
euporie_swa_l1,cell_area_um2,10408.9
euporie_swa_l1,core_area_um2,79222.4
euporie_swa_l1,die_area_um2,82358.4
euporie_swa_l1,excepted_endpoints,348
euporie_swa_l1,exceptions,10
euporie_swa_l1,hold_slack_ns,0.006404
euporie_swa_l1,max_delays_ns,10.7407
euporie_swa_l1,period_ns,0.7407
euporie_swa_l1,power_mw,96.22
euporie_swa_l1,setup_slack_ns,0.039511
euporie_swa_l1,synth_cells,54051
euporie_swa_l1,timed_endpoints,71036
euporie_swa_l1,wire_length_um,785704
euporie_swa_l1_eco,bench_group_cycles,32768
euporie_swa_l1_eco,bench_group_cycles_slow_sink,32768
euporie_swa_l1_eco,bench_lanes,1
euporie_swa_l1_eco,bench_region_cycles,139532
euporie_swa_l1_eco,cell_area_um2,10408.9
euporie_swa_l1_eco,core_area_um2,79222.4
euporie_swa_l1_eco,die_area_um2,82358.4
euporie_swa_l1_eco,excepted_endpoints,348
euporie_swa_l1_eco,exceptions,10
euporie_swa_l1_eco,hold_slack_ns,0.006078
euporie_swa_l1_eco,max_delays_ns,10.7407
euporie_swa_l1_eco,period_ns,0.7407
euporie_swa_l1_eco,power_mw,95.7693
euporie_swa_l1_eco,setup_slack_ns,0.002038
euporie_swa_l1_eco,synth_cells,54051
euporie_swa_l1_eco,timed_endpoints,71036
euporie_swa_l1_eco,wire_length_um,785704
euporie_swa_metal_eco,bench_group_cycles,16382
euporie_swa_metal_eco,bench_group_cycles_slow_sink,16384
euporie_swa_metal_eco,bench_lanes,2
euporie_swa_metal_eco,bench_region_cycles,73488
euporie_swa_metal_eco,cell_area_um2,12621.3
euporie_swa_metal_eco,core_area_um2,82152.9
euporie_swa_metal_eco,die_area_um2,85342.7
euporie_swa_metal_eco,excepted_endpoints,348
euporie_swa_metal_eco,exceptions,10
euporie_swa_metal_eco,group_cycles_at_two_lanes,16382
euporie_swa_metal_eco,hold_slack_ns,0.006348
euporie_swa_metal_eco,max_delays_ns,10.7407
euporie_swa_metal_eco,period_ns,0.7407
euporie_swa_metal_eco,power_mw,161.542
euporie_swa_metal_eco,setup_slack_ns,0.002002
euporie_swa_metal_eco,synth_cells,69036
euporie_swa_metal_eco,timed_endpoints,79082
euporie_swa_metal_eco,wire_length_um,843493
