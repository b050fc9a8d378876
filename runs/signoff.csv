name,figure,value
lane,bench_cycles,51850
lane,bench_fragment_rate_pct,96.6
lane,bench_line_rate_pct,100
lane,bench_snoop_fragment_rate_pct,90
lane,cell_area_um2,5786.6
lane,core_area_um2,12543.5
lane,die_area_um2,13033.8
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.009329
lane,period_ns,0.78125
lane,power_mw,45.0667
lane,setup_slack_ns,0.021649
lane,synth_cells,25394
lane,timed_endpoints,35198
lane,wire_length_um,258908
sgw,bench_cycles,51850
sgw,bench_fragment_rate_pct,96.6
sgw,bench_line_rate_pct,100
sgw,bench_snoop_fragment_rate_pct,90
sgw,cell_area_um2,10716.7
sgw,core_area_um2,152313
sgw,die_area_um2,152605
sgw,excepted_endpoints,502
sgw,exceptions,14
sgw,hold_slack_ns,0.009082
sgw,max_delays_ns,0.78125
sgw,period_ns,0.78125
sgw,power_mw,559.613
sgw,setup_slack_ns,0.013132
sgw,synth_cells,31901
sgw,timed_endpoints,59474
sgw,wire_length_um,1.18966e+06
