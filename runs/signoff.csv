name,figure,value
channel_slice,bench_video_msps,32.001
channel_slice,cell_area_um2,762716
channel_slice,core_area_um2,1.44751e+06
channel_slice,die_area_um2,1.47834e+06
channel_slice,excepted_endpoints,0
channel_slice,exceptions,4
channel_slice,hold_slack_ns,0.12161
channel_slice,period_ns,7.692
channel_slice,power_mw,52.6105
channel_slice,setup_slack_ns,0.265236
channel_slice,synth_cells,30310
channel_slice,timed_endpoints,33360
channel_slice,wire_length_um,1.729e+06
