name,figure,value
ifr_engine,bench_first_beat_cycles,8
ifr_engine,bench_last_beat_cycles,9
ifr_engine,bench_throughput_mbps,2241
ifr_engine,cell_area_um2,932578
ifr_engine,core_area_um2,2.41965e+06
ifr_engine,die_area_um2,2.47314e+06
ifr_engine,excepted_endpoints,4304
ifr_engine,exceptions,25
ifr_engine,hold_slack_ns,0.038876
ifr_engine,max_delays_ns,28.363
ifr_engine,period_ns,7.27273
ifr_engine,power_mw,58.6122
ifr_engine,setup_slack_ns,0.220152
ifr_engine,synth_cells,31415
ifr_engine,timed_endpoints,73037
ifr_engine,wire_length_um,3.21611e+06
