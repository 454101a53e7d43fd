name,figure,value
sennar_gfw,bench_cycles,29212
sennar_gfw,bench_decision_rate_pct,99.982
sennar_gfw,cell_area_um2,1.05652e+06
sennar_gfw,core_area_um2,5.8756e+06
sennar_gfw,die_area_um2,5.97941e+06
sennar_gfw,excepted_endpoints,16080
sennar_gfw,exceptions,16
sennar_gfw,hold_slack_ns,0.025423
sennar_gfw,max_delays_ns,53.333
sennar_gfw,period_ns,13.333
sennar_gfw,power_mw,179.224
sennar_gfw,setup_slack_ns,-1.94024
sennar_gfw,synth_cells,54332
sennar_gfw,timed_endpoints,84229
sennar_gfw,wire_length_um,7.37529e+06
