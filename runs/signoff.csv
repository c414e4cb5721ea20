name,figure,value
windflower_anc,bench_canceller_periods_20db,1260
windflower_anc,bench_frame_cycles,254
windflower_anc,bench_latency_cycles,145
windflower_anc,cell_area_um2,1.10979e+06
windflower_anc,core_area_um2,3.19363e+06
windflower_anc,die_area_um2,3.29306e+06
windflower_anc,excepted_endpoints,15944
windflower_anc,exceptions,18
windflower_anc,hold_slack_ns,0.076041
windflower_anc,max_delays_ns,63.284
windflower_anc,period_ns,7.142
windflower_anc,power_mw,95.9472
windflower_anc,setup_slack_ns,0.256792
windflower_anc,synth_cells,58797
windflower_anc,timed_endpoints,69616
windflower_anc,wire_length_um,3.7991e+06
windflower_anc-release13,bench_canceller_periods_20db,1260
windflower_anc-release13,bench_frame_cycles,254
windflower_anc-release13,bench_latency_cycles,145
windflower_anc-release13,cell_area_um2,1.11502e+06
windflower_anc-release13,core_area_um2,3.19363e+06
windflower_anc-release13,die_area_um2,3.29306e+06
windflower_anc-release13,excepted_endpoints,16036
windflower_anc-release13,exceptions,18
windflower_anc-release13,hold_slack_ns,0.073506
windflower_anc-release13,max_delays_ns,63.284
windflower_anc-release13,period_ns,7.142
windflower_anc-release13,power_mw,97.07
windflower_anc-release13,setup_slack_ns,0.196685
windflower_anc-release13,synth_cells,58775
windflower_anc-release13,timed_endpoints,69785
windflower_anc-release13,wire_length_um,3.80346e+06
