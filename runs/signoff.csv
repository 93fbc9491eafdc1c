name,figure,value
screechowl_tdf,bench_tones_per_symbol,8192
screechowl_tdf,bench_us_tones_per_symbol,8192
screechowl_tdf,cell_area_um2,609937
screechowl_tdf,core_area_um2,6.62466e+06
screechowl_tdf,die_area_um2,6.74179e+06
screechowl_tdf,excepted_endpoints,6162
screechowl_tdf,exceptions,14
screechowl_tdf,hold_slack_ns,0.075099
screechowl_tdf,max_delays_ns,12.58
screechowl_tdf,period_ns,12.58
screechowl_tdf,power_mw,163.541
screechowl_tdf,setup_slack_ns,0.131367
screechowl_tdf,synth_cells,40499
screechowl_tdf,timed_endpoints,51014
screechowl_tdf,wire_length_um,4.64833e+06
