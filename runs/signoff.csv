name,figure,value
catmint_l2,bench_beat_interval_cycles,1
catmint_l2,bench_hit_latency_cycles,5
catmint_l2,cell_area_um2,782154
catmint_l2,core_area_um2,6.26278e+06
catmint_l2,die_area_um2,6.37127e+06
catmint_l2,excepted_endpoints,2602
catmint_l2,exceptions,16
catmint_l2,hold_slack_ns,0.015108
catmint_l2,max_delays_ns,38
catmint_l2,period_ns,12
catmint_l2,power_mw,168.194
catmint_l2,setup_slack_ns,-0.52963
catmint_l2,synth_cells,33497
catmint_l2,timed_endpoints,60838
catmint_l2,wire_length_um,7.68858e+06
