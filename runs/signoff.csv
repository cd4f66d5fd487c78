name,figure,value
wicklow_icb,bench_release_latency_cycles,7
wicklow_icb,bench_throughput_pct,100
wicklow_icb,cell_area_um2,8244.1
wicklow_icb,core_area_um2,40441.3
wicklow_icb,die_area_um2,42619.4
wicklow_icb,excepted_endpoints,0
wicklow_icb,exceptions,4
wicklow_icb,hold_slack_ns,-0.504976
wicklow_icb,period_ns,1
wicklow_icb,power_mw,147.565
wicklow_icb,setup_slack_ns,-0.174065
wicklow_icb,synth_cells,48823
wicklow_icb,timed_endpoints,43508
wicklow_icb,wire_length_um,735823
