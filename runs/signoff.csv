name,figure,value
gfe_slice,bench_cycles,16599
gfe_slice,bench_slice_fan_rate_pct,78
gfe_slice,bench_slice_index_rate_pct,88
gfe_slice,bench_slice_instanced_rate_pct,60
gfe_slice,bench_slice_strip_rate_pct,77
gfe_slice,cell_area_um2,10730.5
gfe_slice,core_area_um2,29624.2
gfe_slice,die_area_um2,30373.1
gfe_slice,excepted_endpoints,0
gfe_slice,exceptions,2
gfe_slice,hold_slack_ns,0.007013
gfe_slice,period_ns,0.714
gfe_slice,power_mw,132.736
gfe_slice,setup_slack_ns,0.028021
gfe_slice,synth_cells,63806
gfe_slice,timed_endpoints,51628
gfe_slice,wire_length_um,670493
gfe_slice_eco_a,bench_cycles,16599
gfe_slice_eco_a,bench_packed_instanced_rate_pct,68
gfe_slice_eco_a,bench_slice_fan_rate_pct,78
gfe_slice_eco_a,bench_slice_index_rate_pct,88
gfe_slice_eco_a,bench_slice_instanced_rate_pct,57
gfe_slice_eco_a,bench_slice_strip_rate_pct,77
gfe_slice_eco_a,cell_area_um2,10751.4
gfe_slice_eco_a,core_area_um2,29624.2
gfe_slice_eco_a,die_area_um2,30373.1
gfe_slice_eco_a,eco_cells_added_or_moved,338
gfe_slice_eco_a,excepted_endpoints,0
gfe_slice_eco_a,exceptions,2
gfe_slice_eco_a,hold_slack_ns,0.006855
gfe_slice_eco_a,period_ns,0.714
gfe_slice_eco_a,power_mw,132.823
gfe_slice_eco_a,setup_slack_ns,0.024611
gfe_slice_eco_a,synth_cells,63608
gfe_slice_eco_a,timed_endpoints,51640
gfe_slice_eco_a,wire_length_um,673024
gfe_top,bench_conflict_rate_pct,20.33
gfe_top,bench_cycles,5581
gfe_top,bench_fan_rate_pct,63.63
gfe_top,bench_index_rate_pct,96.62
gfe_top,bench_indices_per_cycle,30.92
gfe_top,bench_instanced_rate_pct,91.08
gfe_top,bench_strip_rate_pct,60.86
gfe_top,bench_wide_rate_pct,87.29
gfe_top,bench_window_end_ns,3341.2
gfe_top,bench_window_start_ns,363.1
gfe_top,cell_area_um2,18523.8
gfe_top,core_area_um2,343985
gfe_top,die_area_um2,346678
gfe_top,excepted_endpoints,160
gfe_top,exceptions,10
gfe_top,hold_slack_ns,0.0085
gfe_top,max_delays_ns,0.714
gfe_top,period_ns,0.714
gfe_top,power_mw,1150.58
gfe_top,setup_slack_ns,0.011368
gfe_top,synth_cells,79028
gfe_top,timed_endpoints,121160
gfe_top,wire_length_um,2.23594e+06
gfe_top_eco_a,bench_conflict_rate_pct,20.33
gfe_top_eco_a,bench_cycles,5581
gfe_top_eco_a,bench_fan_rate_pct,63.63
gfe_top_eco_a,bench_index_rate_pct,96.62
gfe_top_eco_a,bench_indices_per_cycle,30.92
gfe_top_eco_a,bench_instanced_rate_pct,91.08
gfe_top_eco_a,bench_strip_rate_pct,60.86
gfe_top_eco_a,bench_wide_rate_pct,87.29
gfe_top_eco_a,bench_window_end_ns,3341.2
gfe_top_eco_a,bench_window_start_ns,363.1
gfe_top_eco_a,cell_area_um2,18523.8
gfe_top_eco_a,core_area_um2,343985
gfe_top_eco_a,die_area_um2,346678
gfe_top_eco_a,excepted_endpoints,160
gfe_top_eco_a,exceptions,10
gfe_top_eco_a,hold_slack_ns,0.0085
gfe_top_eco_a,max_delays_ns,0.714
gfe_top_eco_a,period_ns,0.714
gfe_top_eco_a,power_mw,1151.28
gfe_top_eco_a,setup_slack_ns,0.011074
gfe_top_eco_a,synth_cells,79028
gfe_top_eco_a,timed_endpoints,121160
gfe_top_eco_a,wire_length_um,2.23594e+06
gfe_top_eco_b,bench_conflict_rate_pct,20.33
gfe_top_eco_b,bench_cycles,5581
gfe_top_eco_b,bench_fan_rate_pct,63.63
gfe_top_eco_b,bench_index_rate_pct,96.62
gfe_top_eco_b,bench_indices_per_cycle,30.92
gfe_top_eco_b,bench_instanced_rate_pct,91.08
gfe_top_eco_b,bench_strip_rate_pct,60.86
gfe_top_eco_b,bench_wide_rate_pct,87.29
gfe_top_eco_b,bench_window_end_ns,3341.2
gfe_top_eco_b,bench_window_start_ns,363.1
gfe_top_eco_b,cell_area_um2,18539.5
gfe_top_eco_b,core_area_um2,343985
gfe_top_eco_b,die_area_um2,346678
gfe_top_eco_b,eco_cells,179
gfe_top_eco_b,excepted_endpoints,164
gfe_top_eco_b,exceptions,10
gfe_top_eco_b,hold_slack_ns,0.00863
gfe_top_eco_b,max_delays_ns,0.714
gfe_top_eco_b,period_ns,0.714
gfe_top_eco_b,power_mw,1150.63
gfe_top_eco_b,setup_slack_ns,0.011379
gfe_top_eco_b,synth_cells,78395
gfe_top_eco_b,timed_endpoints,121204
gfe_top_eco_b,wire_length_um,2.24248e+06
