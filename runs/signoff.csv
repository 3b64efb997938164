name,figure,value
channel_slice,bench_video_msps,32.001
channel_slice,cell_area_um2,574934
channel_slice,core_area_um2,1.16145e+06
channel_slice,die_area_um2,1.18903e+06
channel_slice,excepted_endpoints,0
channel_slice,exceptions,4
channel_slice,hold_slack_ns,0.119749
channel_slice,period_ns,7.692
channel_slice,power_mw,45.8404
channel_slice,setup_slack_ns,0
channel_slice,synth_cells,31357
channel_slice,timed_endpoints,21862
channel_slice,wire_length_um,1.43757e+06
sonar_rx,bench_video_msps,32.001
sonar_rx,cell_area_um2,583036
sonar_rx,core_area_um2,7.14239e+06
sonar_rx,die_area_um2,7.26136e+06
sonar_rx,die_aspect,1.52117
sonar_rx,excepted_endpoints,5308
sonar_rx,exceptions,19
sonar_rx,hold_slack_ns,0.11325
sonar_rx,max_delays_ns,42.692
sonar_rx,multicycles,3
sonar_rx,period_ns,7.692
sonar_rx,power_mw,215.675
sonar_rx,setup_slack_ns,0
sonar_rx,synth_cells,18455
sonar_rx,timed_endpoints,28326
sonar_rx,wire_length_um,3.45655e+06
