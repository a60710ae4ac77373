name,figure,value
rtu_tile,bench_cycles,10088
rtu_tile,bench_tile_latency_max,14
rtu_tile,cell_area_um2,7029.56
rtu_tile,core_area_um2,10471.5
rtu_tile,die_area_um2,10934.3
rtu_tile,excepted_endpoints,0
rtu_tile,exceptions,2
rtu_tile,hold_slack_ns,0.006299
rtu_tile,period_ns,0.909
rtu_tile,power_mw,11.7079
rtu_tile,setup_slack_ns,0.030179
rtu_tile,synth_cells,35439
rtu_tile,timed_endpoints,42654
rtu_tile,wire_length_um,209908
