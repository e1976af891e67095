name,figure,value
cram_alloc,bench_latency_cycles,6
cram_alloc,bench_return_bytes_per_cycle,128
cram_alloc,cell_area_um2,4118.72
cram_alloc,core_area_um2,7234.8
cram_alloc,die_area_um2,7614
cram_alloc,excepted_endpoints,0
cram_alloc,exceptions,2
cram_alloc,hold_slack_ns,0.010044
cram_alloc,period_ns,1
cram_alloc,power_mw,19.5109
cram_alloc,setup_slack_ns,0.000925
cram_alloc,synth_cells,26256
cram_alloc,timed_endpoints,15248
cram_alloc,wire_length_um,240087
cram_alloc_b0,bench_latency_cycles,6
cram_alloc_b0,bench_return_bytes_per_cycle,128
cram_alloc_b0,cell_area_um2,4118.72
cram_alloc_b0,core_area_um2,7234.8
cram_alloc_b0,die_area_um2,7614
cram_alloc_b0,excepted_endpoints,0
cram_alloc_b0,exceptions,2
cram_alloc_b0,hold_slack_ns,0.009918
cram_alloc_b0,period_ns,1
cram_alloc_b0,power_mw,19.522
cram_alloc_b0,setup_slack_ns,0.00101
cram_alloc_b0,synth_cells,25947
cram_alloc_b0,timed_endpoints,15262
cram_alloc_b0,wire_length_um,240583
cram_replica,bench_latency_cycles,6
cram_replica,bench_return_bytes_per_cycle,128
cram_replica,cell_area_um2,1678.93
cram_replica,core_area_um2,8924.68
cram_replica,die_area_um2,9342
cram_replica,excepted_endpoints,0
cram_replica,exceptions,2
cram_replica,hold_slack_ns,0.005356
cram_replica,period_ns,1
cram_replica,power_mw,10.3948
cram_replica,setup_slack_ns,0.037057
cram_replica,synth_cells,10254
cram_replica,timed_endpoints,8950
cram_replica,wire_length_um,108057
cram_top,bench_latency_cycles,6
cram_top,bench_return_bytes_per_cycle,128
cram_top,cell_area_um2,1558.92
cram_top,core_area_um2,72251.1
cram_top,die_area_um2,73422
cram_top,excepted_endpoints,437
cram_top,exceptions,11
cram_top,hold_slack_ns,0.009047
cram_top,max_delays_ns,13
cram_top,period_ns,1
cram_top,power_mw,74.6814
cram_top,setup_slack_ns,0.006116
cram_top,synth_cells,6022
cram_top,timed_endpoints,11824
cram_top,wire_length_um,696430
cram_top_b0,bench_latency_cycles,6
cram_top_b0,bench_return_bytes_per_cycle,128
cram_top_b0,cell_area_um2,1558.92
cram_top_b0,core_area_um2,72251.1
cram_top_b0,die_area_um2,73422
cram_top_b0,excepted_endpoints,437
cram_top_b0,exceptions,11
cram_top_b0,hold_slack_ns,0.009047
cram_top_b0,max_delays_ns,13
cram_top_b0,period_ns,1
cram_top_b0,power_mw,74.6925
cram_top_b0,setup_slack_ns,0.006023
cram_top_b0,synth_cells,6022
cram_top_b0,timed_endpoints,11824
cram_top_b0,wire_length_um,696430
