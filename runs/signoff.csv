name,figure,value
btt_plane,bench_flag_latency_cycles,32
btt_plane,bench_idle_from_ns,9609
btt_plane,bench_partial_from_ns,9609
btt_plane,bench_results_per_turn,256
btt_plane,cell_area_um2,495215
btt_plane,core_area_um2,1.63862e+06
btt_plane,die_area_um2,1.6593e+06
btt_plane,excepted_endpoints,0
btt_plane,exceptions,4
btt_plane,hold_slack_ns,0.126063
btt_plane,period_ns,8.333
btt_plane,power_mw,28.2074
btt_plane,setup_slack_ns,0.772028
btt_plane,synth_cells,22597
btt_plane,timed_endpoints,31526
btt_plane,wire_length_um,1.52546e+06
btt_top,bench_flag_latency_cycles,32
btt_top,bench_idle_from_ns,9609
btt_top,bench_partial_from_ns,9609
btt_top,bench_results_per_turn,256
btt_top,cell_area_um2,542181
btt_top,core_area_um2,1.14593e+07
btt_top,die_area_um2,1.14749e+07
btt_top,excepted_endpoints,512
btt_top,exceptions,11
btt_top,hold_slack_ns,0.072196
btt_top,max_delays_ns,8.333
btt_top,period_ns,8.333
btt_top,power_mw,147.955
btt_top,setup_slack_ns,0.948149
btt_top,synth_cells,21553
btt_top,timed_endpoints,38977
btt_top,wire_length_um,2.09957e+06
