name,figure,value
wicklow_icb,bench_release_latency_cycles,7
wicklow_icb,bench_throughput_pct,100
wicklow_icb,cell_area_um2,8483.68
wicklow_icb,core_area_um2,40441.3
wicklow_icb,die_area_um2,42619.4
wicklow_icb,excepted_endpoints,0
wicklow_icb,exceptions,4
wicklow_icb,hold_slack_ns,0.007567
wicklow_icb,period_ns,1
wicklow_icb,power_mw,119.028
wicklow_icb,setup_slack_ns,0.007553
wicklow_icb,synth_cells,49498
wicklow_icb,timed_endpoints,45266
wicklow_icb,wire_length_um,740470
wicklow_icb_eco,bench_release_latency_cycles,7
wicklow_icb_eco,bench_throughput_pct,100
wicklow_icb_eco,cell_area_um2,8490.08
wicklow_icb_eco,core_area_um2,40441.3
wicklow_icb_eco,die_area_um2,42619.4
wicklow_icb_eco,eco_cells_changed,61
wicklow_icb_eco,excepted_endpoints,0
wicklow_icb_eco,exceptions,4
wicklow_icb_eco,hold_slack_ns,0.007516
wicklow_icb_eco,period_ns,1
wicklow_icb_eco,power_mw,119.027
wicklow_icb_eco,setup_slack_ns,0.007552
wicklow_icb_eco,synth_cells,49819
wicklow_icb_eco,timed_endpoints,45271
wicklow_icb_eco,wire_length_um,741079
wicklow_icb_metal,bench_release_latency_cycles,7
wicklow_icb_metal,bench_throughput_pct,100
wicklow_icb_metal,cell_area_um2,8483.68
wicklow_icb_metal,core_area_um2,40441.3
wicklow_icb_metal,die_area_um2,42619.4
wicklow_icb_metal,excepted_endpoints,0
wicklow_icb_metal,exceptions,4
wicklow_icb_metal,hold_slack_ns,0.007562
wicklow_icb_metal,metal_cells_changed,0
wicklow_icb_metal,period_ns,1
wicklow_icb_metal,power_mw,119.028
wicklow_icb_metal,setup_slack_ns,0.007553
wicklow_icb_metal,synth_cells,49388
wicklow_icb_metal,timed_endpoints,45266
wicklow_icb_metal,wire_length_um,740507
