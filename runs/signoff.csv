name,figure,value
civet_xpb,bench_first_beat_cycles,4
civet_xpb,bench_throughput_pct,100
civet_xpb,cell_area_um2,16980.4
civet_xpb,core_area_um2,48652.1
civet_xpb,die_area_um2,51257.8
civet_xpb,excepted_endpoints,72
civet_xpb,exceptions,8
civet_xpb,hold_slack_ns,-0.107826
civet_xpb,max_delays_ns,11
civet_xpb,period_ns,1
civet_xpb,power_mw,98.4278
civet_xpb,setup_slack_ns,-0.18705
civet_xpb,synth_cells,80621
civet_xpb,timed_endpoints,68519
civet_xpb,wire_length_um,1.30158e+06
