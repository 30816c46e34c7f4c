name,figure,value
trsv_tile,bench_latency_cycles,21
trsv_tile,bench_throughput_pct,94.44
trsv_tile,cell_area_um2,17392
trsv_tile,core_area_um2,32043.3
trsv_tile,die_area_um2,33639
trsv_tile,excepted_endpoints,198
trsv_tile,exceptions,15
trsv_tile,hold_slack_ns,0.008575
trsv_tile,max_delays_ns,1.25
trsv_tile,period_ns,1.25
trsv_tile,power_mw,56.2459
trsv_tile,setup_slack_ns,0.049084
trsv_tile,synth_cells,100152
trsv_tile,timed_endpoints,76437
trsv_tile,wire_length_um,897857
