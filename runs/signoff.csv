name,figure,value
ifr_engine,bench_first_beat_cycles,8
ifr_engine,bench_last_beat_cycles,9
ifr_engine,bench_throughput_mbps,2241
ifr_engine,cell_area_um2,924038
ifr_engine,core_area_um2,2.41965e+06
ifr_engine,die_area_um2,2.47314e+06
ifr_engine,excepted_endpoints,4302
ifr_engine,exceptions,25
ifr_engine,hold_slack_ns,0.031701
ifr_engine,max_delays_ns,28.363
ifr_engine,period_ns,7.27273
ifr_engine,power_mw,57.3776
ifr_engine,setup_slack_ns,0.208721
ifr_engine,synth_cells,31507
ifr_engine,timed_endpoints,72766
ifr_engine,wire_length_um,3.13184e+06
