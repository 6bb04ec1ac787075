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
