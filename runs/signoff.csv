name,figure,value
cgra_tile,bench_cycles_per_iteration,8
cgra_tile,bench_steady_end_ns,18202.8
cgra_tile,bench_steady_start_ns,14037.1
cgra_tile,cell_area_um2,4329.31
cgra_tile,core_area_um2,6477.72
cgra_tile,die_area_um2,6852.83
cgra_tile,excepted_endpoints,0
cgra_tile,exceptions,2
cgra_tile,hold_slack_ns,0.005628
cgra_tile,period_ns,1.01725
cgra_tile,power_mw,6.17018
cgra_tile,setup_slack_ns,0.005127
cgra_tile,synth_cells,23996
cgra_tile,timed_endpoints,18424
cgra_tile,wire_length_um,149436
cgra_top,bench_cycles_per_iteration,8
cgra_top,bench_steady_end_ns,18202.8
cgra_top,bench_steady_start_ns,14037.1
cgra_top,cell_area_um2,7012.4
cgra_top,core_area_um2,103601
cgra_top,die_area_um2,106831
cgra_top,excepted_endpoints,10907
cgra_top,exceptions,11
cgra_top,hold_slack_ns,0.001304
cgra_top,max_delays_ns,16.6121
cgra_top,period_ns,1.01725
cgra_top,power_mw,100.227
cgra_top,setup_slack_ns,0.008392
cgra_top,synth_cells,31280
cgra_top,throughput_msps,122.88
cgra_top,timed_endpoints,34744
cgra_top,wire_length_um,756032
cgra_top-scan,bench_cycles_per_iteration,8
cgra_top-scan,bench_steady_end_ns,18202.8
cgra_top-scan,bench_steady_start_ns,14037.1
cgra_top-scan,cell_area_um2,6809.08
cgra_top-scan,core_area_um2,103601
cgra_top-scan,die_area_um2,106831
cgra_top-scan,excepted_endpoints,10825
cgra_top-scan,exceptions,11
cgra_top-scan,hold_slack_ns,0.002442
cgra_top-scan,max_delays_ns,16.6121
cgra_top-scan,period_ns,1.01725
cgra_top-scan,power_mw,100.14
cgra_top-scan,setup_slack_ns,0.022387
cgra_top-scan,synth_cells,29898
cgra_top-scan,throughput_msps,122.88
cgra_top-scan,timed_endpoints,34350
cgra_top-scan,wire_length_um,732109
