name,figure,value
wrw_lane,bench_bist_cycles,2742
wrw_lane,bench_chase_loop_cycles,9
wrw_lane,bench_wqe_per_kcycle,500
wrw_lane,cell_area_um2,8450.77
wrw_lane,core_area_um2,18288.2
wrw_lane,die_area_um2,18901.3
wrw_lane,excepted_endpoints,0
wrw_lane,exceptions,5
wrw_lane,hold_slack_ns,0.008946
wrw_lane,period_ns,0.952
wrw_lane,power_mw,52.2134
wrw_lane,setup_slack_ns,0.003714
wrw_lane,synth_cells,50559
wrw_lane,timed_endpoints,57460
wrw_lane,wire_length_um,467357
wrw_reorder,bench_bist_cycles,2742
wrw_reorder,bench_chase_loop_cycles,9
wrw_reorder,bench_wqe_per_kcycle,500
wrw_reorder,cell_area_um2,4901.77
wrw_reorder,core_area_um2,15377.8
wrw_reorder,die_area_um2,16012.3
wrw_reorder,excepted_endpoints,0
wrw_reorder,exceptions,5
wrw_reorder,hold_slack_ns,0.006302
wrw_reorder,period_ns,0.952
wrw_reorder,power_mw,161.67
wrw_reorder,setup_slack_ns,0.03449
wrw_reorder,synth_cells,24141
wrw_reorder,timed_endpoints,50676
wrw_reorder,wire_length_um,299074
wrw_top,bench_bist_cycles,2742
wrw_top,bench_chase_loop_cycles,9
wrw_top,bench_wqe_per_kcycle,500
wrw_top,cell_area_um2,4386.13
wrw_top,core_area_um2,119256
wrw_top,die_area_um2,119256
wrw_top,excepted_endpoints,342
wrw_top,exceptions,14
wrw_top,hold_slack_ns,0.009994
wrw_top,max_delays_ns,0.952
wrw_top,period_ns,0.952
wrw_top,power_mw,387.353
wrw_top,setup_slack_ns,0.023929
wrw_top,synth_cells,18352
wrw_top,timed_endpoints,38022
wrw_top,wire_length_um,373319
