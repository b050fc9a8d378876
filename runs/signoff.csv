name,figure,value
lane,bench_cycles,3718
lane,bench_fragment_rate_pct,94.4
lane,bench_line_rate_pct,97.8
lane,bench_snoop_fragment_rate_pct,90.8
lane,cell_area_um2,5759.07
lane,core_area_um2,12543.5
lane,die_area_um2,13033.8
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,-0.00186
lane,period_ns,0.78125
lane,power_mw,43.222
lane,setup_slack_ns,0.024837
lane,synth_cells,25601
lane,timed_endpoints,35202
lane,wire_length_um,241361
