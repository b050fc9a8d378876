name,figure,value
lane,bench_cycles,3718
lane,bench_fragment_rate_pct,94.4
lane,bench_line_rate_pct,97.8
lane,bench_snoop_fragment_rate_pct,90.8
lane,cell_area_um2,5766.52
lane,core_area_um2,12543.5
lane,die_area_um2,13033.8
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.004646
lane,period_ns,0.78125
lane,power_mw,43.4157
lane,setup_slack_ns,0.026596
lane,synth_cells,25429
lane,timed_endpoints,35198
lane,wire_length_um,262867
sgw,bench_cycles,3718
sgw,bench_fragment_rate_pct,94.4
sgw,bench_line_rate_pct,97.8
sgw,bench_snoop_fragment_rate_pct,90.8
sgw,cell_area_um2,9916.6
sgw,core_area_um2,152313
sgw,die_area_um2,152605
sgw,excepted_endpoints,500
sgw,exceptions,14
sgw,hold_slack_ns,0.006438
sgw,max_delays_ns,0.78125
sgw,period_ns,0.78125
sgw,power_mw,539.827
sgw,setup_slack_ns,0.003474
sgw,synth_cells,32236
sgw,timed_endpoints,59402
sgw,wire_length_um,1.19469e+06
