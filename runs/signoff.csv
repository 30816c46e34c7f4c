name,figure,value
trsv_tile,bench_latency_cycles,22
trsv_tile,bench_throughput_pct,90.68
trsv_tile,cell_area_um2,10768.5
trsv_tile,core_area_um2,32043.3
trsv_tile,die_area_um2,33639
trsv_tile,excepted_endpoints,198
trsv_tile,exceptions,15
trsv_tile,hold_slack_ns,0.006823
trsv_tile,max_delays_ns,1.25
trsv_tile,period_ns,1.25
trsv_tile,power_mw,53.8354
trsv_tile,setup_slack_ns,0.050246
trsv_tile,synth_cells,70001
trsv_tile,timed_endpoints,48326
trsv_tile,wire_length_um,606207
