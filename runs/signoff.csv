name,figure,value
civet_xpb,bench_first_beat_cycles,4
civet_xpb,bench_throughput_pct,100
civet_xpb,cell_area_um2,16615.3
civet_xpb,core_area_um2,48652.1
civet_xpb,die_area_um2,51257.8
civet_xpb,excepted_endpoints,72
civet_xpb,exceptions,8
civet_xpb,hold_slack_ns,0.006015
civet_xpb,max_delays_ns,11
civet_xpb,period_ns,1
civet_xpb,power_mw,100.079
civet_xpb,setup_slack_ns,-0.061951
civet_xpb,synth_cells,82812
civet_xpb,timed_endpoints,69917
civet_xpb,wire_length_um,1.32108e+06
