name,figure,value
eq_band,bench_lane_gbps,48.6
eq_band,bench_power_from_ns,7941.31
eq_band,bench_power_to_ns,10038
eq_band,cell_area_um2,6072.91
eq_band,core_area_um2,11042.6
eq_band,die_area_um2,11276.3
eq_band,excepted_endpoints,0
eq_band,exceptions,4
eq_band,hold_slack_ns,0.008594
eq_band,period_ns,0.7407
eq_band,power_mw,47.5983
eq_band,setup_slack_ns,0.028309
eq_band,synth_cells,35197
eq_band,timed_endpoints,37632
eq_band,wire_length_um,193637
tabla_eq,bench_lane_gbps,48.6
tabla_eq,bench_power_from_ns,7941.31
tabla_eq,bench_power_to_ns,10038
tabla_eq,cell_area_um2,1460.78
tabla_eq,core_area_um2,85018.5
tabla_eq,die_area_um2,85901.2
tabla_eq,excepted_endpoints,876
tabla_eq,exceptions,18
tabla_eq,hold_slack_ns,0.010566
tabla_eq,max_delays_ns,19.7407
tabla_eq,period_ns,0.7407
tabla_eq,power_mw,290.906
tabla_eq,setup_slack_ns,0.032178
tabla_eq,synth_cells,6028
tabla_eq,timed_endpoints,14229
tabla_eq,wire_length_um,113056
tabla_eq_eco,bench_lane_gbps,48.6
tabla_eq_eco,bench_power_from_ns,7941.31
tabla_eq_eco,bench_power_to_ns,10038
tabla_eq_eco,cell_area_um2,1460.78
tabla_eq_eco,core_area_um2,85018.5
tabla_eq_eco,die_area_um2,85901.2
tabla_eq_eco,excepted_endpoints,876
tabla_eq_eco,exceptions,18
tabla_eq_eco,hold_slack_ns,0.010622
tabla_eq_eco,max_delays_ns,19.7407
tabla_eq_eco,period_ns,0.7407
tabla_eq_eco,power_mw,290.906
tabla_eq_eco,setup_slack_ns,0.032178
tabla_eq_eco,synth_cells,6055
tabla_eq_eco,timed_endpoints,14265
tabla_eq_eco,wire_length_um,113824
