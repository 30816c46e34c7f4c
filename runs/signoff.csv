name,figure,value
trsv_tile,bench_latency_cycles,21
trsv_tile,bench_throughput_pct,87.21
trsv_tile,cell_area_um2,13088.4
trsv_tile,core_area_um2,32043.3
trsv_tile,die_area_um2,33639
trsv_tile,excepted_endpoints,198
trsv_tile,exceptions,15
trsv_tile,hold_slack_ns,0.007982
trsv_tile,max_delays_ns,1.25
trsv_tile,period_ns,1.25
trsv_tile,power_mw,54.8885
trsv_tile,setup_slack_ns,0.04946
trsv_tile,synth_cells,76696
trsv_tile,timed_endpoints,59850
trsv_tile,wire_length_um,736388
trsv_tile-eco,bench_latency_cycles,21
trsv_tile-eco,bench_throughput_pct,87.21
trsv_tile-eco,cell_area_um2,13088.4
trsv_tile-eco,core_area_um2,32043.3
trsv_tile-eco,die_area_um2,33639
trsv_tile-eco,excepted_endpoints,198
trsv_tile-eco,exceptions,15
trsv_tile-eco,hold_slack_ns,0.00798
trsv_tile-eco,max_delays_ns,1.25
trsv_tile-eco,period_ns,1.25
trsv_tile-eco,power_mw,54.8905
trsv_tile-eco,setup_slack_ns,0.049461
trsv_tile-eco,synth_cells,82555
trsv_tile-eco,timed_endpoints,59854
trsv_tile-eco,wire_length_um,737429
