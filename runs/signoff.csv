name,figure,value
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
