name,figure,value
rxdsp,bench_cycles,3281
rxdsp,bench_symbols_per_cycle,30
rxdsp,bench_workload_end_ns,1645.2
rxdsp,bench_workload_start_ns,681.6
rxdsp,cell_area_um2,3538.95
rxdsp,core_area_um2,142898
rxdsp,die_area_um2,144636
rxdsp,excepted_endpoints,2720
rxdsp,exceptions,11
rxdsp,hold_slack_ns,0.005089
rxdsp,max_delays_ns,10.941
rxdsp,period_ns,0.941
rxdsp,power_mw,188.681
rxdsp,setup_slack_ns,0.01515
rxdsp,synth_cells,9607
rxdsp,timed_endpoints,23025
rxdsp,wire_length_um,914102
rxdsp_1125,bench_cycles,3332
rxdsp_1125,bench_symbols_per_cycle,30
rxdsp_1125,bench_workload_end_ns,1584.5
rxdsp_1125,bench_workload_start_ns,675.2
rxdsp_1125,cell_area_um2,3682.97
rxdsp_1125,core_area_um2,142898
rxdsp_1125,die_area_um2,144636
rxdsp_1125,excepted_endpoints,2720
rxdsp_1125,exceptions,11
rxdsp_1125,hold_slack_ns,0.002007
rxdsp_1125,max_delays_ns,10.888
rxdsp_1125,period_ns,0.888
rxdsp_1125,power_mw,193.106
rxdsp_1125,setup_slack_ns,0.022067
rxdsp_1125,synth_cells,9630
rxdsp_1125,timed_endpoints,23025
rxdsp_1125,wire_length_um,922895
rxdsp_1125_eco1,bench_cycles,3332
rxdsp_1125_eco1,bench_symbols_per_cycle,30
rxdsp_1125_eco1,bench_workload_end_ns,1584.5
rxdsp_1125_eco1,bench_workload_start_ns,675.2
rxdsp_1125_eco1,cell_area_um2,3617.49
rxdsp_1125_eco1,core_area_um2,142898
rxdsp_1125_eco1,die_area_um2,144636
rxdsp_1125_eco1,excepted_endpoints,2716
rxdsp_1125_eco1,exceptions,11
rxdsp_1125_eco1,hold_slack_ns,0.002959
rxdsp_1125_eco1,max_delays_ns,10.888
rxdsp_1125_eco1,period_ns,0.888
rxdsp_1125_eco1,power_mw,193.052
rxdsp_1125_eco1,setup_slack_ns,0.006473
rxdsp_1125_eco1,synth_cells,9660
rxdsp_1125_eco1,timed_endpoints,23014
rxdsp_1125_eco1,wire_length_um,896973
rxdsp_compact,bench_cycles,3281
rxdsp_compact,bench_symbols_per_cycle,30
rxdsp_compact,bench_workload_end_ns,1645.2
rxdsp_compact,bench_workload_start_ns,681.6
rxdsp_compact,cell_area_um2,3943.18
rxdsp_compact,core_area_um2,122869
rxdsp_compact,die_area_um2,124481
rxdsp_compact,excepted_endpoints,2720
rxdsp_compact,exceptions,11
rxdsp_compact,hold_slack_ns,0.007283
rxdsp_compact,max_delays_ns,10.941
rxdsp_compact,period_ns,0.941
rxdsp_compact,power_mw,187.756
rxdsp_compact,setup_slack_ns,0.00835
rxdsp_compact,synth_cells,9607
rxdsp_compact,timed_endpoints,23025
rxdsp_compact,wire_length_um,849042
rxdsp_eco1,bench_cycles,3281
rxdsp_eco1,bench_symbols_per_cycle,30
rxdsp_eco1,bench_workload_end_ns,1645.2
rxdsp_eco1,bench_workload_start_ns,681.6
rxdsp_eco1,cell_area_um2,3645.95
rxdsp_eco1,core_area_um2,142898
rxdsp_eco1,die_area_um2,144636
rxdsp_eco1,excepted_endpoints,2716
rxdsp_eco1,exceptions,11
rxdsp_eco1,hold_slack_ns,0.005155
rxdsp_eco1,max_delays_ns,10.941
rxdsp_eco1,period_ns,0.941
rxdsp_eco1,power_mw,188.756
rxdsp_eco1,setup_slack_ns,0.016863
rxdsp_eco1,synth_cells,9621
rxdsp_eco1,timed_endpoints,23014
rxdsp_eco1,wire_length_um,917204
rxdsp_lp,bench_cycles,3281
rxdsp_lp,bench_symbols_per_cycle,30
rxdsp_lp,bench_workload_end_ns,1645.2
rxdsp_lp,bench_workload_start_ns,681.6
rxdsp_lp,cell_area_um2,3164.6
rxdsp_lp,core_area_um2,142898
rxdsp_lp,die_area_um2,144636
rxdsp_lp,excepted_endpoints,2720
rxdsp_lp,exceptions,11
rxdsp_lp,hold_slack_ns,0.005879
rxdsp_lp,max_delays_ns,10.941
rxdsp_lp,period_ns,0.941
rxdsp_lp,power_mw,177.156
rxdsp_lp,receiver_placed_cells,218231
rxdsp_lp,receiver_standard_cell_power_mw,97.1399
rxdsp_lp,setup_slack_ns,0.005044
rxdsp_lp,synth_cells,9607
rxdsp_lp,timed_endpoints,23025
rxdsp_lp,wire_length_um,920501
rxdsp_tile,bench_cycles,3281
rxdsp_tile,bench_symbols_per_cycle,30
rxdsp_tile,bench_workload_end_ns,1645.2
rxdsp_tile,bench_workload_start_ns,681.6
rxdsp_tile,cell_area_um2,3911.38
rxdsp_tile,core_area_um2,8109.28
rxdsp_tile,die_area_um2,12062.4
rxdsp_tile,excepted_endpoints,0
rxdsp_tile,exceptions,4
rxdsp_tile,hold_slack_ns,0.011184
rxdsp_tile,period_ns,0.941
rxdsp_tile,power_mw,21.6946
rxdsp_tile,setup_slack_ns,0.038726
rxdsp_tile,synth_cells,22821
rxdsp_tile,timed_endpoints,20986
rxdsp_tile,wire_length_um,124525
rxdsp_tile_1125,bench_cycles,3332
rxdsp_tile_1125,bench_symbols_per_cycle,30
rxdsp_tile_1125,bench_workload_end_ns,1584.5
rxdsp_tile_1125,bench_workload_start_ns,675.2
rxdsp_tile_1125,cell_area_um2,3871.76
rxdsp_tile_1125,core_area_um2,8109.28
rxdsp_tile_1125,die_area_um2,12062.4
rxdsp_tile_1125,excepted_endpoints,0
rxdsp_tile_1125,exceptions,4
rxdsp_tile_1125,hold_slack_ns,0.00103
rxdsp_tile_1125,period_ns,0.888
rxdsp_tile_1125,power_mw,22.1392
rxdsp_tile_1125,setup_slack_ns,0.030523
rxdsp_tile_1125,synth_cells,22588
rxdsp_tile_1125,timed_endpoints,20986
rxdsp_tile_1125,wire_length_um,123201
rxdsp_tile_1125_eco1,bench_cycles,3332
rxdsp_tile_1125_eco1,bench_symbols_per_cycle,30
rxdsp_tile_1125_eco1,bench_workload_end_ns,1584.5
rxdsp_tile_1125_eco1,bench_workload_start_ns,675.2
rxdsp_tile_1125_eco1,cell_area_um2,3871.76
rxdsp_tile_1125_eco1,core_area_um2,8109.28
rxdsp_tile_1125_eco1,die_area_um2,12062.4
rxdsp_tile_1125_eco1,excepted_endpoints,0
rxdsp_tile_1125_eco1,exceptions,4
rxdsp_tile_1125_eco1,hold_slack_ns,0.00103
rxdsp_tile_1125_eco1,period_ns,0.888
rxdsp_tile_1125_eco1,power_mw,22.1392
rxdsp_tile_1125_eco1,setup_slack_ns,0.030523
rxdsp_tile_1125_eco1,synth_cells,22588
rxdsp_tile_1125_eco1,timed_endpoints,20986
rxdsp_tile_1125_eco1,wire_length_um,123201
rxdsp_tile_compact,bench_cycles,3281
rxdsp_tile_compact,bench_symbols_per_cycle,30
rxdsp_tile_compact,bench_workload_end_ns,1645.2
rxdsp_tile_compact,bench_workload_start_ns,681.6
rxdsp_tile_compact,cell_area_um2,3900.51
rxdsp_tile_compact,core_area_um2,9411.45
rxdsp_tile_compact,die_area_um2,9836.95
rxdsp_tile_compact,excepted_endpoints,0
rxdsp_tile_compact,exceptions,4
rxdsp_tile_compact,hold_slack_ns,0.010577
rxdsp_tile_compact,period_ns,0.941
rxdsp_tile_compact,power_mw,21.4886
rxdsp_tile_compact,setup_slack_ns,0.034246
rxdsp_tile_compact,synth_cells,22821
rxdsp_tile_compact,timed_endpoints,20986
rxdsp_tile_compact,wire_length_um,132425
rxdsp_tile_eco1,bench_cycles,3281
rxdsp_tile_eco1,bench_symbols_per_cycle,30
rxdsp_tile_eco1,bench_workload_end_ns,1645.2
rxdsp_tile_eco1,bench_workload_start_ns,681.6
rxdsp_tile_eco1,cell_area_um2,3911.38
rxdsp_tile_eco1,core_area_um2,8109.28
rxdsp_tile_eco1,die_area_um2,12062.4
rxdsp_tile_eco1,excepted_endpoints,0
rxdsp_tile_eco1,exceptions,4
rxdsp_tile_eco1,hold_slack_ns,0.011184
rxdsp_tile_eco1,period_ns,0.941
rxdsp_tile_eco1,power_mw,21.6946
rxdsp_tile_eco1,setup_slack_ns,0.038726
rxdsp_tile_eco1,synth_cells,22821
rxdsp_tile_eco1,timed_endpoints,20986
rxdsp_tile_eco1,wire_length_um,124525
rxdsp_tile_lp,bench_cycles,3281
rxdsp_tile_lp,bench_symbols_per_cycle,30
rxdsp_tile_lp,bench_workload_end_ns,1645.2
rxdsp_tile_lp,bench_workload_start_ns,681.6
rxdsp_tile_lp,cell_area_um2,3865.39
rxdsp_tile_lp,core_area_um2,8109.28
rxdsp_tile_lp,die_area_um2,12062.4
rxdsp_tile_lp,excepted_endpoints,0
rxdsp_tile_lp,exceptions,4
rxdsp_tile_lp,hold_slack_ns,0.010215
rxdsp_tile_lp,period_ns,0.941
rxdsp_tile_lp,power_mw,20.5098
rxdsp_tile_lp,setup_slack_ns,0.003567
rxdsp_tile_lp,standard_cell_power_mw,10.5078
rxdsp_tile_lp,synth_cells,22821
rxdsp_tile_lp,timed_endpoints,20986
rxdsp_tile_lp,wire_length_um,121482
