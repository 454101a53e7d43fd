name,figure,value
sennar_gfw,bench_cycles,29212
sennar_gfw,bench_decision_rate_pct,99.982
sennar_gfw,cell_area_um2,869230
sennar_gfw,core_area_um2,5.01977e+06
sennar_gfw,die_area_um2,5.11576e+06
sennar_gfw,excepted_endpoints,1740
sennar_gfw,exceptions,13
sennar_gfw,hold_slack_ns,-3.40282
sennar_gfw,max_delays_ns,13.333
sennar_gfw,period_ns,13.333
sennar_gfw,power_mw,169.85
sennar_gfw,setup_slack_ns,-14.178
sennar_gfw,synth_cells,54573
sennar_gfw,timed_endpoints,84214
sennar_gfw,wire_length_um,6.63144e+06
