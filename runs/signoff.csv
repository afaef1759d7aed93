name,figure,value
oitc4_slice,bench_cycles,4218
oitc4_slice,bench_frags_per_cycle,16
oitc4_slice,cell_area_um2,5747.87
oitc4_slice,core_area_um2,19462.6
oitc4_slice,die_area_um2,19765.9
oitc4_slice,excepted_endpoints,0
oitc4_slice,exceptions,2
oitc4_slice,hold_slack_ns,0.010659
oitc4_slice,period_ns,1.111
oitc4_slice,power_mw,107.799
oitc4_slice,setup_slack_ns,0.048857
oitc4_slice,synth_cells,31009
oitc4_slice,timed_endpoints,35060
oitc4_slice,wire_length_um,367442
oitc4_slice_eco,bench_cycles,4218
oitc4_slice_eco,bench_frags_per_cycle,16
oitc4_slice_eco,cell_area_um2,5754.9
oitc4_slice_eco,core_area_um2,19462.6
oitc4_slice_eco,die_area_um2,19765.9
oitc4_slice_eco,excepted_endpoints,0
oitc4_slice_eco,exceptions,2
oitc4_slice_eco,hold_slack_ns,0.010893
oitc4_slice_eco,moved_pct,0
oitc4_slice_eco,period_ns,1.111
oitc4_slice_eco,power_mw,107.804
oitc4_slice_eco,setup_slack_ns,0.048665
oitc4_slice_eco,synth_cells,31312
oitc4_slice_eco,timed_endpoints,35064
oitc4_slice_eco,wire_length_um,367954
oitc4_top,bench_cycles,4218
oitc4_top,bench_frags_per_cycle,16
oitc4_top,cell_area_um2,4635.74
oitc4_top,core_area_um2,121848
oitc4_top,die_area_um2,123970
oitc4_top,excepted_endpoints,118
oitc4_top,exceptions,14
oitc4_top,hold_slack_ns,0.004993
oitc4_top,max_delays_ns,0.909
oitc4_top,period_ns,1.111
oitc4_top,power_mw,454.389
oitc4_top,setup_slack_ns,0.05377
oitc4_top,synth_cells,19500
oitc4_top,timed_endpoints,29828
oitc4_top,wire_length_um,498921
oitc4_top_eco,bench_cycles,4218
oitc4_top_eco,bench_frags_per_cycle,16
oitc4_top_eco,cell_area_um2,4635.74
oitc4_top_eco,core_area_um2,121848
oitc4_top_eco,die_area_um2,123970
oitc4_top_eco,excepted_endpoints,118
oitc4_top_eco,exceptions,14
oitc4_top_eco,hold_slack_ns,0.004993
oitc4_top_eco,max_delays_ns,0.909
oitc4_top_eco,period_ns,1.111
oitc4_top_eco,power_mw,454.408
oitc4_top_eco,setup_slack_ns,0.05377
oitc4_top_eco,synth_cells,19500
oitc4_top_eco,timed_endpoints,29828
oitc4_top_eco,wire_length_um,498921
oitc_slice,bench_cycles,3689
oitc_slice,bench_frags_per_cycle,16
oitc_slice,cell_area_um2,5035.03
oitc_slice,core_area_um2,14305.9
oitc_slice,die_area_um2,16701.7
oitc_slice,excepted_endpoints,0
oitc_slice,exceptions,2
oitc_slice,hold_slack_ns,0.007356
oitc_slice,period_ns,1.111
oitc_slice,power_mw,87.6781
oitc_slice,setup_slack_ns,0.038637
oitc_slice,synth_cells,27707
oitc_slice,timed_endpoints,30292
oitc_slice,wire_length_um,314731
oitc_slice_eco,bench_cycles,3689
oitc_slice_eco,bench_frags_per_cycle,16
oitc_slice_eco,cell_area_um2,5040.41
oitc_slice_eco,core_area_um2,14305.9
oitc_slice_eco,die_area_um2,16701.7
oitc_slice_eco,excepted_endpoints,0
oitc_slice_eco,exceptions,2
oitc_slice_eco,hold_slack_ns,0.007421
oitc_slice_eco,moved_pct,0
oitc_slice_eco,period_ns,1.111
oitc_slice_eco,power_mw,87.6829
oitc_slice_eco,setup_slack_ns,0.038638
oitc_slice_eco,synth_cells,27718
oitc_slice_eco,timed_endpoints,30296
oitc_slice_eco,wire_length_um,315286
oitc_top,bench_cycles,3689
oitc_top,bench_frags_per_cycle,16
oitc_top,cell_area_um2,4784.7
oitc_top,core_area_um2,106416
oitc_top,die_area_um2,108396
oitc_top,excepted_endpoints,118
oitc_top,exceptions,14
oitc_top,hold_slack_ns,0.007339
oitc_top,max_delays_ns,0.909
oitc_top,period_ns,1.111
oitc_top,power_mw,374.104
oitc_top,setup_slack_ns,0.05269
oitc_top,synth_cells,19500
oitc_top,timed_endpoints,29828
oitc_top,wire_length_um,479643
oitc_top_eco,bench_cycles,3689
oitc_top_eco,bench_frags_per_cycle,16
oitc_top_eco,cell_area_um2,4784.7
oitc_top_eco,core_area_um2,106416
oitc_top_eco,die_area_um2,108396
oitc_top_eco,excepted_endpoints,118
oitc_top_eco,exceptions,14
oitc_top_eco,hold_slack_ns,0.007339
oitc_top_eco,max_delays_ns,0.909
oitc_top_eco,period_ns,1.111
oitc_top_eco,power_mw,374.123
oitc_top_eco,setup_slack_ns,0.05269
oitc_top_eco,synth_cells,19500
oitc_top_eco,timed_endpoints,29828
oitc_top_eco,wire_length_um,479643
