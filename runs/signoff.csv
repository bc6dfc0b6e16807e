name,figure,value
civet_xpb,bench_first_beat_cycles,4
civet_xpb,bench_throughput_pct,100
civet_xpb,cell_area_um2,17784.3
civet_xpb,core_area_um2,48652.1
civet_xpb,die_area_um2,51257.8
civet_xpb,excepted_endpoints,72
civet_xpb,exceptions,8
civet_xpb,hold_slack_ns,0.004805
civet_xpb,max_delays_ns,11
civet_xpb,period_ns,1
civet_xpb,power_mw,103.425
civet_xpb,setup_slack_ns,-0.118406
civet_xpb,synth_cells,88412
civet_xpb,timed_endpoints,70859
civet_xpb,wire_length_um,1.40411e+06
