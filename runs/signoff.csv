name,figure,value
channel_slice,bench_video_msps,32.001
channel_slice,cell_area_um2,543783
channel_slice,core_area_um2,1.10701e+06
channel_slice,die_area_um2,1.13387e+06
channel_slice,excepted_endpoints,0
channel_slice,exceptions,4
channel_slice,hold_slack_ns,0.118942
channel_slice,period_ns,7.692
channel_slice,power_mw,43.2633
channel_slice,setup_slack_ns,0
channel_slice,synth_cells,29845
channel_slice,timed_endpoints,21818
channel_slice,wire_length_um,1.37961e+06
sonar_rx,bench_video_msps,32.001
sonar_rx,cell_area_um2,614545
sonar_rx,core_area_um2,6.91763e+06
sonar_rx,die_area_um2,6.95875e+06
sonar_rx,die_aspect,1.57543
sonar_rx,excepted_endpoints,5222
sonar_rx,exceptions,19
sonar_rx,hold_slack_ns,0.097921
sonar_rx,max_delays_ns,42.692
sonar_rx,multicycles,3
sonar_rx,period_ns,7.692
sonar_rx,power_mw,206.256
sonar_rx,setup_slack_ns,0
sonar_rx,synth_cells,18551
sonar_rx,timed_endpoints,30929
sonar_rx,wire_length_um,3.61623e+06
