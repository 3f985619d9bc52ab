name,figure,value
isp_top,bench_block_cycles,1454
isp_top,bench_cold_block_cycles,1462
isp_top,bench_idle_begin_ns,2491
isp_top,bench_idle_end_ns,6935
isp_top,bench_workload_begin_ns,2321
isp_top,bench_workload_end_ns,34196
isp_top,cell_area_um2,26020.6
isp_top,core_area_um2,53433.6
isp_top,die_area_um2,55490.7
isp_top,excepted_endpoints,5674
isp_top,exceptions,16
isp_top,hold_slack_ns,0.005314
isp_top,max_delays_ns,0.7407
isp_top,period_ns,0.7407
isp_top,power_mw,101.233
isp_top,setup_slack_ns,0.007062
isp_top,synth_cells,158799
isp_top,timed_endpoints,102338
isp_top,wire_length_um,1.32715e+06
