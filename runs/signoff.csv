name,figure,value
trsv_tile,bench_latency_cycles,21
trsv_tile,bench_throughput_pct,94.44
trsv_tile,cell_area_um2,14452
trsv_tile,core_area_um2,32043.3
trsv_tile,die_area_um2,33639
trsv_tile,excepted_endpoints,198
trsv_tile,exceptions,15
trsv_tile,hold_slack_ns,0.008241
trsv_tile,max_delays_ns,1.25
trsv_tile,period_ns,1.25
trsv_tile,power_mw,54.227
trsv_tile,setup_slack_ns,0.056283
trsv_tile,synth_cells,81327
trsv_tile,timed_endpoints,67021
trsv_tile,wire_length_um,796430
