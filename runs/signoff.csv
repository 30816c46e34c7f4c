name,figure,value
trsv_tile,bench_latency_cycles,21
trsv_tile,bench_throughput_pct,94.44
trsv_tile,cell_area_um2,16247.8
trsv_tile,core_area_um2,32043.3
trsv_tile,die_area_um2,33639
trsv_tile,excepted_endpoints,198
trsv_tile,exceptions,15
trsv_tile,hold_slack_ns,0.009134
trsv_tile,max_delays_ns,1.25
trsv_tile,period_ns,1.25
trsv_tile,power_mw,55.384
trsv_tile,setup_slack_ns,0.071349
trsv_tile,synth_cells,92201
trsv_tile,timed_endpoints,72421
trsv_tile,wire_length_um,879761
