name,figure,value
dds_channel,bench_cycles,4767
dds_channel,bench_pairs_per_cycle,8
dds_channel,bench_pairs_per_lane_cycle,1
dds_channel,cell_area_um2,8619.27
dds_channel,channel_gsps,8.80088
dds_channel,core_area_um2,22273.8
dds_channel,die_area_um2,22951.3
dds_channel,excepted_endpoints,0
dds_channel,exceptions,1
dds_channel,hold_slack_ns,0.013015
dds_channel,period_ns,0.909
dds_channel,power_mw,116.73
dds_channel,setup_slack_ns,0.098163
dds_channel,synth_cells,55498
dds_channel,timed_endpoints,37702
dds_channel,wire_length_um,255664
dds_channel_1200,bench_cycles,4767
dds_channel_1200,bench_pairs_per_cycle,8
dds_channel_1200,bench_pairs_per_lane_cycle,1
dds_channel_1200,cell_area_um2,8732.84
dds_channel_1200,channel_gsps,9.60384
dds_channel_1200,core_area_um2,22273.8
dds_channel_1200,die_area_um2,22951.3
dds_channel_1200,excepted_endpoints,0
dds_channel_1200,exceptions,1
dds_channel_1200,hold_slack_ns,0.011853
dds_channel_1200,period_ns,0.833
dds_channel_1200,power_mw,124.154
dds_channel_1200,setup_slack_ns,0.07995
dds_channel_1200,synth_cells,55952
dds_channel_1200,timed_endpoints,37702
dds_channel_1200,wire_length_um,255947
dds_top,bench_hop_latency_cycles,18
dds_top,bench_pairs_per_cycle,8
dds_top,bench_pairs_per_lane_cycle,1
dds_top,cell_area_um2,1153.6
dds_top,channel_gsps,8.80088
dds_top,core_area_um2,76250.1
dds_top,die_area_um2,178520
dds_top,excepted_endpoints,642
dds_top,exceptions,10
dds_top,hold_slack_ns,0.008372
dds_top,max_delays_ns,4.168
dds_top,period_ns,0.909
dds_top,power_mw,490.372
dds_top,setup_slack_ns,0.01404
dds_top,synth_cells,4450
dds_top,timed_endpoints,13494
dds_top,wire_length_um,377347
dds_top_1200,bench_hop_latency_cycles,18
dds_top_1200,bench_pairs_per_cycle,8
dds_top_1200,bench_pairs_per_lane_cycle,1
dds_top_1200,cell_area_um2,1264.57
dds_top_1200,channel_gsps,9.60384
dds_top_1200,core_area_um2,76250.1
dds_top_1200,die_area_um2,178520
dds_top_1200,excepted_endpoints,640
dds_top_1200,exceptions,9
dds_top_1200,hold_slack_ns,0.002958
dds_top_1200,max_delays_ns,4.082
dds_top_1200,period_ns,0.833
dds_top_1200,power_mw,521.429
dds_top_1200,setup_slack_ns,0.013003
dds_top_1200,synth_cells,4483
dds_top_1200,timed_endpoints,13494
dds_top_1200,wire_length_um,379190
dds_top_1200_eco,bench_hop_latency_cycles,18
dds_top_1200_eco,bench_pairs_per_cycle,8
dds_top_1200_eco,bench_pairs_per_lane_cycle,1
dds_top_1200_eco,cell_area_um2,1264.57
dds_top_1200_eco,channel_gsps,9.60384
dds_top_1200_eco,core_area_um2,76250.1
dds_top_1200_eco,die_area_um2,178520
dds_top_1200_eco,excepted_endpoints,640
dds_top_1200_eco,exceptions,9
dds_top_1200_eco,hold_slack_ns,0.002852
dds_top_1200_eco,max_delays_ns,4.082
dds_top_1200_eco,period_ns,0.833
dds_top_1200_eco,power_mw,521.429
dds_top_1200_eco,setup_slack_ns,0.011799
dds_top_1200_eco,synth_cells,4487
dds_top_1200_eco,timed_endpoints,13498
dds_top_1200_eco,wire_length_um,379303
dds_top_eco,bench_hop_latency_cycles,18
dds_top_eco,bench_pairs_per_cycle,8
dds_top_eco,bench_pairs_per_lane_cycle,1
dds_top_eco,cell_area_um2,1157.96
dds_top_eco,channel_gsps,8.80088
dds_top_eco,core_area_um2,76250.1
dds_top_eco,die_area_um2,178520
dds_top_eco,excepted_endpoints,642
dds_top_eco,exceptions,10
dds_top_eco,hold_slack_ns,0.008372
dds_top_eco,max_delays_ns,4.168
dds_top_eco,period_ns,0.909
dds_top_eco,power_mw,490.372
dds_top_eco,setup_slack_ns,0.01404
dds_top_eco,synth_cells,4485
dds_top_eco,timed_endpoints,13494
dds_top_eco,wire_length_um,377726
