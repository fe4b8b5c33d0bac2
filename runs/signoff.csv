name,figure,value
trc_channel,bench_capture_gbps,544.1
trc_channel,bench_readback_words_per_qcycle,1
trc_channel,cell_area_um2,4032.16
trc_channel,core_area_um2,6050.82
trc_channel,die_area_um2,6391.52
trc_channel,excepted_endpoints,0
trc_channel,exceptions,4
trc_channel,hold_slack_ns,0.013014
trc_channel,period_ns,0.941
trc_channel,power_mw,8.15191
trc_channel,setup_slack_ns,0.129379
trc_channel,synth_cells,22485
trc_channel,timed_endpoints,20318
trc_channel,wire_length_um,117404
trc_top,bench_capture_gbps,544.1
trc_top,bench_readback_words_per_qcycle,1
trc_top,cell_area_um2,3893.11
trc_top,core_area_um2,76724.6
trc_top,die_area_um2,77957.2
trc_top,excepted_endpoints,0
trc_top,exceptions,6
trc_top,hold_slack_ns,0.008868
trc_top,period_ns,0.941
trc_top,power_mw,127.173
trc_top,setup_slack_ns,0.01758
trc_top,synth_cells,20848
trc_top,timed_endpoints,24870
trc_top,wire_length_um,453421
