name,figure,value
rtu,bench_cycles,6002
rtu,bench_visits_per_cycle,1.692
rtu,bench_window_end_ns,3833.3
rtu,bench_window_start_ns,1106.3
rtu,cell_area_um2,19999.9
rtu,core_area_um2,224387
rtu,die_area_um2,226496
rtu,excepted_endpoints,556
rtu,exceptions,6
rtu,hold_slack_ns,0.000871
rtu,max_delays_ns,0.909
rtu,period_ns,0.909
rtu,power_mw,187.91
rtu,setup_slack_ns,0.007773
rtu,synth_cells,75216
rtu,timed_endpoints,101794
rtu,wire_length_um,2.71145e+06
rtu_eco,bench_cycles,6101
rtu_eco,bench_visits_per_cycle,1.692
rtu_eco,bench_window_end_ns,3833.3
rtu_eco,bench_window_start_ns,1106.3
rtu_eco,cell_area_um2,23529.3
rtu_eco,core_area_um2,224387
rtu_eco,die_area_um2,226496
rtu_eco,excepted_endpoints,80838
rtu_eco,exceptions,7
rtu_eco,hold_slack_ns,0.00309
rtu_eco,max_delays_ns,10.909
rtu_eco,period_ns,0.909
rtu_eco,power_mw,189.785
rtu_eco,setup_slack_ns,0.002836
rtu_eco,synth_cells,85580
rtu_eco,timed_endpoints,149561
rtu_eco,wire_length_um,2.87919e+06
rtu_tile,bench_cycles,10088
rtu_tile,bench_tile_latency_max,14
rtu_tile,cell_area_um2,7128.63
rtu_tile,core_area_um2,10471.5
rtu_tile,die_area_um2,10934.3
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,1
rtu_tile,hold_slack_ns,0.006773
rtu_tile,period_ns,0.909
rtu_tile,power_mw,9.73627
rtu_tile,setup_slack_ns,0.025854
rtu_tile,synth_cells,35788
rtu_tile,timed_endpoints,53355
rtu_tile,wire_length_um,204998
