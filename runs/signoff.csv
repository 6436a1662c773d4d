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
