name,figure,value
windflower_anc,bench_frame_cycles,254
windflower_anc,bench_latency_cycles,145
windflower_anc,cell_area_um2,1.05902e+06
windflower_anc,core_area_um2,3.20261e+06
windflower_anc,die_area_um2,3.28221e+06
windflower_anc,excepted_endpoints,15832
windflower_anc,exceptions,18
windflower_anc,hold_slack_ns,0.07694
windflower_anc,max_delays_ns,63.284
windflower_anc,period_ns,7.142
windflower_anc,power_mw,92.533
windflower_anc,setup_slack_ns,0.0504
windflower_anc,synth_cells,57628
windflower_anc,timed_endpoints,71042
windflower_anc,wire_length_um,3.63836e+06
