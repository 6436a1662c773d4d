name,figure,value
gfe_slice,bench_cycles,16835
gfe_slice,bench_slice_fan_rate_pct,76
gfe_slice,bench_slice_index_rate_pct,87
gfe_slice,bench_slice_instanced_rate_pct,60
gfe_slice,bench_slice_strip_rate_pct,76
gfe_slice,cell_area_um2,10598.5
gfe_slice,core_area_um2,29624.2
gfe_slice,die_area_um2,30373.1
gfe_slice,excepted_endpoints,0
gfe_slice,exceptions,2
gfe_slice,hold_slack_ns,0.006855
gfe_slice,period_ns,0.714
gfe_slice,power_mw,132.491
gfe_slice,setup_slack_ns,0.029765
gfe_slice,synth_cells,63954
gfe_slice,timed_endpoints,51628
gfe_slice,wire_length_um,655458
gfe_top,bench_conflict_rate_pct,20.31
gfe_top,bench_cycles,5735
gfe_top,bench_fan_rate_pct,63.43
gfe_top,bench_index_rate_pct,95.11
gfe_top,bench_indices_per_cycle,30.44
gfe_top,bench_instanced_rate_pct,89.79
gfe_top,bench_strip_rate_pct,60.64
gfe_top,bench_wide_rate_pct,98.68
gfe_top,bench_window_end_ns,3449
gfe_top,bench_window_start_ns,423.8
gfe_top,cell_area_um2,18876.3
gfe_top,core_area_um2,343985
gfe_top,die_area_um2,346678
gfe_top,excepted_endpoints,152
gfe_top,exceptions,10
gfe_top,hold_slack_ns,-0.019439
gfe_top,max_delays_ns,0.714
gfe_top,period_ns,0.714
gfe_top,power_mw,1148.1
gfe_top,setup_slack_ns,0.006161
gfe_top,synth_cells,78071
gfe_top,timed_endpoints,121162
gfe_top,wire_length_um,2.22556e+06
