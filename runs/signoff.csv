name,figure,value
eq_band,bench_lane_gbps,48.6
eq_band,bench_power_from_ns,7941.31
eq_band,bench_power_to_ns,10038
eq_band,cell_area_um2,6173.41
eq_band,core_area_um2,11042.6
eq_band,die_area_um2,11276.3
eq_band,excepted_endpoints,0
eq_band,exceptions,4
eq_band,hold_slack_ns,0.009584
eq_band,period_ns,0.7407
eq_band,power_mw,41.0128
eq_band,setup_slack_ns,0.029434
eq_band,synth_cells,35563
eq_band,timed_endpoints,37908
eq_band,wire_length_um,187557
tabla_eq,bench_lane_gbps,48.6
tabla_eq,bench_power_from_ns,7941.31
tabla_eq,bench_power_to_ns,10038
tabla_eq,cell_area_um2,1463.96
tabla_eq,core_area_um2,85018.5
tabla_eq,die_area_um2,85901.2
tabla_eq,excepted_endpoints,876
tabla_eq,exceptions,18
tabla_eq,hold_slack_ns,0.010629
tabla_eq,max_delays_ns,19.7407
tabla_eq,period_ns,0.7407
tabla_eq,power_mw,249.218
tabla_eq,setup_slack_ns,0.027243
tabla_eq,synth_cells,4825
tabla_eq,timed_endpoints,14388
tabla_eq,wire_length_um,117373
