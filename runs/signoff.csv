name,figure,value
btt_plane,bench_flag_latency_cycles,33
btt_plane,bench_idle_from_ns,9609
btt_plane,bench_partial_from_ns,9609
btt_plane,bench_results_per_turn,256
btt_plane,cell_area_um2,487116
btt_plane,core_area_um2,1.63819e+06
btt_plane,die_area_um2,1.65886e+06
btt_plane,excepted_endpoints,0
btt_plane,exceptions,4
btt_plane,hold_slack_ns,0.047155
btt_plane,period_ns,8.333
btt_plane,power_mw,27.8694
btt_plane,setup_slack_ns,0.74975
btt_plane,synth_cells,22552
btt_plane,timed_endpoints,31491
btt_plane,wire_length_um,1.49619e+06
btt_top,bench_flag_latency_cycles,33
btt_top,bench_idle_from_ns,9609
btt_top,bench_partial_from_ns,9609
btt_top,bench_results_per_turn,256
btt_top,cell_area_um2,537282
btt_top,core_area_um2,1.14564e+07
btt_top,die_area_um2,1.14735e+07
btt_top,excepted_endpoints,450
btt_top,exceptions,11
btt_top,hold_slack_ns,0.061827
btt_top,max_delays_ns,8.333
btt_top,period_ns,8.333
btt_top,power_mw,146.251
btt_top,setup_slack_ns,1.13168
btt_top,synth_cells,21591
btt_top,timed_endpoints,38928
btt_top,wire_length_um,2.16021e+06
