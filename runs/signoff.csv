name,figure,value
channel_slice,bench_video_msps,32.001
channel_slice,cell_area_um2,554406
channel_slice,core_area_um2,1.10701e+06
channel_slice,die_area_um2,1.13387e+06
channel_slice,excepted_endpoints,0
channel_slice,exceptions,4
channel_slice,hold_slack_ns,0.096191
channel_slice,period_ns,7.692
channel_slice,power_mw,45.4139
channel_slice,setup_slack_ns,0
channel_slice,synth_cells,30316
channel_slice,timed_endpoints,22706
channel_slice,wire_length_um,1.38212e+06
sonar_rx,bench_video_msps,32.001
sonar_rx,cell_area_um2,621911
sonar_rx,core_area_um2,6.91763e+06
sonar_rx,die_area_um2,6.95875e+06
sonar_rx,die_aspect,1.57543
sonar_rx,excepted_endpoints,5446
sonar_rx,exceptions,19
sonar_rx,hold_slack_ns,0.073471
sonar_rx,max_delays_ns,42.692
sonar_rx,multicycles,3
sonar_rx,period_ns,7.692
sonar_rx,power_mw,213.513
sonar_rx,setup_slack_ns,0
sonar_rx,synth_cells,19849
sonar_rx,timed_endpoints,31459
sonar_rx,wire_length_um,3.71023e+06
