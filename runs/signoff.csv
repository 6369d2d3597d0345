name,figure,value
wrw_lane,bench_bist_cycles,2742
wrw_lane,bench_chase_loop_cycles,9
wrw_lane,bench_wqe_per_kcycle,500
wrw_lane,cell_area_um2,8032.01
wrw_lane,core_area_um2,17469.9
wrw_lane,die_area_um2,18068.9
wrw_lane,excepted_endpoints,0
wrw_lane,exceptions,4
wrw_lane,hold_slack_ns,0.006474
wrw_lane,period_ns,0.952
wrw_lane,power_mw,26.5186
wrw_lane,setup_slack_ns,0.011238
wrw_lane,synth_cells,43631
wrw_lane,timed_endpoints,66902
wrw_lane,wire_length_um,454456
wrw_reorder,bench_bist_cycles,2742
wrw_reorder,bench_chase_loop_cycles,9
wrw_reorder,bench_wqe_per_kcycle,500
wrw_reorder,cell_area_um2,4419.11
wrw_reorder,core_area_um2,14929.9
wrw_reorder,die_area_um2,15550.4
wrw_reorder,excepted_endpoints,0
wrw_reorder,exceptions,4
wrw_reorder,hold_slack_ns,0.013061
wrw_reorder,period_ns,0.952
wrw_reorder,power_mw,80.3245
wrw_reorder,setup_slack_ns,0.015967
wrw_reorder,synth_cells,17115
wrw_reorder,timed_endpoints,59752
wrw_reorder,wire_length_um,257606
wrw_top,bench_bist_cycles,2742
wrw_top,bench_chase_loop_cycles,9
wrw_top,bench_wqe_per_kcycle,500
wrw_top,cell_area_um2,4095.19
wrw_top,core_area_um2,115073
wrw_top,die_area_um2,115073
wrw_top,excepted_endpoints,342
wrw_top,exceptions,13
wrw_top,hold_slack_ns,0.008999
wrw_top,max_delays_ns,0.952
wrw_top,period_ns,0.952
wrw_top,power_mw,198.537
wrw_top,setup_slack_ns,0.034477
wrw_top,synth_cells,13981
wrw_top,timed_endpoints,44706
wrw_top,wire_length_um,359288
