name,figure,value
ordesa_tfu,bench_cycles_per_sample,15.74
ordesa_tfu,bench_latency_cycles,22
ordesa_tfu,bench_mult_columns,4
ordesa_tfu,bench_unaligned_cycles_per_sample,30.86
ordesa_tfu,cell_area_um2,6178.45
ordesa_tfu,core_area_um2,12933
ordesa_tfu,die_area_um2,68257.7
ordesa_tfu,excepted_endpoints,1156
ordesa_tfu,exceptions,18
ordesa_tfu,hold_slack_ns,0.006375
ordesa_tfu,max_delays_ns,10.943
ordesa_tfu,period_ns,0.943
ordesa_tfu,power_mw,175.676
ordesa_tfu,sample_interval_at_8_columns,7.87
ordesa_tfu,setup_slack_ns,0.015709
ordesa_tfu,synth_cells,24015
ordesa_tfu,timed_endpoints,34582
ordesa_tfu,wire_length_um,455756
ordesa_tfu_1200,bench_cycles_per_sample,15.75
ordesa_tfu_1200,bench_latency_cycles,22
ordesa_tfu_1200,bench_mult_columns,4
ordesa_tfu_1200,bench_unaligned_cycles_per_sample,30.89
ordesa_tfu_1200,cell_area_um2,6089.63
ordesa_tfu_1200,core_area_um2,12933
ordesa_tfu_1200,die_area_um2,68257.7
ordesa_tfu_1200,excepted_endpoints,1156
ordesa_tfu_1200,exceptions,18
ordesa_tfu_1200,hold_slack_ns,0.006276
ordesa_tfu_1200,max_delays_ns,10.833
ordesa_tfu_1200,period_ns,0.833
ordesa_tfu_1200,power_mw,199.601
ordesa_tfu_1200,sample_interval_at_8_columns,7.875
ordesa_tfu_1200,setup_slack_ns,0.042974
ordesa_tfu_1200,synth_cells,24704
ordesa_tfu_1200,timed_endpoints,34582
ordesa_tfu_1200,wire_length_um,443460
ordesa_tfu_eco2,bench_cycles_per_sample,15.74
ordesa_tfu_eco2,bench_latency_cycles,22
ordesa_tfu_eco2,bench_mult_columns,4
ordesa_tfu_eco2,bench_unaligned_cycles_per_sample,30.86
ordesa_tfu_eco2,cell_area_um2,6178.39
ordesa_tfu_eco2,core_area_um2,12933
ordesa_tfu_eco2,die_area_um2,68257.7
ordesa_tfu_eco2,eco_cells,4
ordesa_tfu_eco2,excepted_endpoints,1156
ordesa_tfu_eco2,exceptions,18
ordesa_tfu_eco2,hold_slack_ns,0.006375
ordesa_tfu_eco2,max_delays_ns,10.943
ordesa_tfu_eco2,period_ns,0.943
ordesa_tfu_eco2,power_mw,175.676
ordesa_tfu_eco2,sample_interval_at_8_columns,7.87
ordesa_tfu_eco2,setup_slack_ns,0.015659
ordesa_tfu_eco2,synth_cells,24018
ordesa_tfu_eco2,timed_endpoints,34582
ordesa_tfu_eco2,wire_length_um,455754
ordesa_tfu_lp,bench_cycles_per_sample,15.74
ordesa_tfu_lp,bench_latency_cycles,22
ordesa_tfu_lp,bench_mult_columns,4
ordesa_tfu_lp,bench_unaligned_cycles_per_sample,30.86
ordesa_tfu_lp,cell_area_um2,5525.62
ordesa_tfu_lp,core_area_um2,12933
ordesa_tfu_lp,die_area_um2,68257.7
ordesa_tfu_lp,excepted_endpoints,1156
ordesa_tfu_lp,exceptions,18
ordesa_tfu_lp,hold_slack_ns,0.002354
ordesa_tfu_lp,max_delays_ns,10.943
ordesa_tfu_lp,own_logic_power_mw,9.87113
ordesa_tfu_lp,period_ns,0.943
ordesa_tfu_lp,power_mw,104.82
ordesa_tfu_lp,sample_interval_at_8_columns,7.87
ordesa_tfu_lp,setup_slack_ns,0.064739
ordesa_tfu_lp,synth_cells,24492
ordesa_tfu_lp,timed_endpoints,34634
ordesa_tfu_lp,wire_length_um,428954
ordesa_tfu_lp_eco2,bench_cycles_per_sample,15.74
ordesa_tfu_lp_eco2,bench_latency_cycles,22
ordesa_tfu_lp_eco2,bench_mult_columns,4
ordesa_tfu_lp_eco2,bench_unaligned_cycles_per_sample,30.86
ordesa_tfu_lp_eco2,cell_area_um2,5525.62
ordesa_tfu_lp_eco2,core_area_um2,12933
ordesa_tfu_lp_eco2,die_area_um2,68257.7
ordesa_tfu_lp_eco2,eco_cells_added,0
ordesa_tfu_lp_eco2,eco_cells_moved,0
ordesa_tfu_lp_eco2,eco_cells_removed,0
ordesa_tfu_lp_eco2,eco_cells_resized,0
ordesa_tfu_lp_eco2,excepted_endpoints,1156
ordesa_tfu_lp_eco2,exceptions,18
ordesa_tfu_lp_eco2,hold_slack_ns,0.002354
ordesa_tfu_lp_eco2,max_delays_ns,10.943
ordesa_tfu_lp_eco2,own_logic_power_mw,9.87173
ordesa_tfu_lp_eco2,period_ns,0.943
ordesa_tfu_lp_eco2,power_mw,104.821
ordesa_tfu_lp_eco2,sample_interval_at_8_columns,7.87
ordesa_tfu_lp_eco2,setup_slack_ns,0.064739
ordesa_tfu_lp_eco2,synth_cells,24395
ordesa_tfu_lp_eco2,timed_endpoints,34634
ordesa_tfu_lp_eco2,wire_length_um,429063
tfu_lane,bench_cycles_per_sample,15.74
tfu_lane,bench_latency_cycles,22
tfu_lane,bench_mult_columns,4
tfu_lane,bench_unaligned_cycles_per_sample,30.86
tfu_lane,cell_area_um2,4541.47
tfu_lane,core_area_um2,13474.3
tfu_lane,die_area_um2,13474.3
tfu_lane,excepted_endpoints,0
tfu_lane,exceptions,2
tfu_lane,hold_slack_ns,0.01003
tfu_lane,period_ns,0.943
tfu_lane,power_mw,34.2889
tfu_lane,setup_slack_ns,0.030749
tfu_lane,synth_cells,29003
tfu_lane,timed_endpoints,16028
tfu_lane,wire_length_um,198885
tfu_lane_1200,bench_cycles_per_sample,15.75
tfu_lane_1200,bench_latency_cycles,22
tfu_lane_1200,bench_mult_columns,4
tfu_lane_1200,bench_unaligned_cycles_per_sample,30.89
tfu_lane_1200,cell_area_um2,4722.08
tfu_lane_1200,core_area_um2,13474.3
tfu_lane_1200,die_area_um2,13474.3
tfu_lane_1200,excepted_endpoints,0
tfu_lane_1200,exceptions,2
tfu_lane_1200,hold_slack_ns,0.010904
tfu_lane_1200,period_ns,0.833
tfu_lane_1200,power_mw,39.2297
tfu_lane_1200,setup_slack_ns,0.024864
tfu_lane_1200,synth_cells,30553
tfu_lane_1200,timed_endpoints,16028
tfu_lane_1200,wire_length_um,220433
tfu_lane_eco1,bench_cycles_per_sample,15.74
tfu_lane_eco1,bench_latency_cycles,22
tfu_lane_eco1,bench_mult_columns,4
tfu_lane_eco1,bench_unaligned_cycles_per_sample,30.86
tfu_lane_eco1,cell_area_um2,4541.47
tfu_lane_eco1,core_area_um2,13474.3
tfu_lane_eco1,die_area_um2,13474.3
tfu_lane_eco1,eco_cells,9
tfu_lane_eco1,excepted_endpoints,0
tfu_lane_eco1,exceptions,2
tfu_lane_eco1,hold_slack_ns,0.01003
tfu_lane_eco1,period_ns,0.943
tfu_lane_eco1,power_mw,34.2889
tfu_lane_eco1,setup_slack_ns,0.030749
tfu_lane_eco1,synth_cells,29092
tfu_lane_eco1,timed_endpoints,16028
tfu_lane_eco1,wire_length_um,198907
tfu_lane_lp,bench_cycles_per_sample,15.74
tfu_lane_lp,bench_latency_cycles,22
tfu_lane_lp,bench_mult_columns,4
tfu_lane_lp,bench_unaligned_cycles_per_sample,30.86
tfu_lane_lp,cell_area_um2,4566.78
tfu_lane_lp,core_area_um2,13474.3
tfu_lane_lp,die_area_um2,13474.3
tfu_lane_lp,excepted_endpoints,0
tfu_lane_lp,exceptions,2
tfu_lane_lp,hold_slack_ns,0.007543
tfu_lane_lp,period_ns,0.943
tfu_lane_lp,power_mw,21.6785
tfu_lane_lp,setup_slack_ns,0.037658
tfu_lane_lp,synth_cells,29199
tfu_lane_lp,timed_endpoints,16058
tfu_lane_lp,wire_length_um,205895
tfu_lane_lp_eco1,bench_cycles_per_sample,15.74
tfu_lane_lp_eco1,bench_latency_cycles,22
tfu_lane_lp_eco1,bench_mult_columns,4
tfu_lane_lp_eco1,bench_unaligned_cycles_per_sample,30.86
tfu_lane_lp_eco1,cell_area_um2,4566.78
tfu_lane_lp_eco1,core_area_um2,13474.3
tfu_lane_lp_eco1,die_area_um2,13474.3
tfu_lane_lp_eco1,eco_cells_added,0
tfu_lane_lp_eco1,eco_cells_moved,0
tfu_lane_lp_eco1,eco_cells_removed,0
tfu_lane_lp_eco1,eco_cells_resized,0
tfu_lane_lp_eco1,excepted_endpoints,0
tfu_lane_lp_eco1,exceptions,2
tfu_lane_lp_eco1,hold_slack_ns,0.007543
tfu_lane_lp_eco1,period_ns,0.943
tfu_lane_lp_eco1,power_mw,21.6786
tfu_lane_lp_eco1,setup_slack_ns,0.02787
tfu_lane_lp_eco1,synth_cells,29258
tfu_lane_lp_eco1,timed_endpoints,16058
tfu_lane_lp_eco1,wire_length_um,206180
