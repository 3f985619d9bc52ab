name,figure,value
isp_top,bench_block_cycles,746
isp_top,bench_cold_block_cycles,747
isp_top,bench_idle_begin_ns,2521
isp_top,bench_idle_end_ns,6966
isp_top,bench_workload_begin_ns,2351
isp_top,bench_workload_end_ns,18557
isp_top,cell_area_um2,47886.4
isp_top,core_area_um2,92359.4
isp_top,die_area_um2,95058
isp_top,excepted_endpoints,5674
isp_top,exceptions,16
isp_top,hold_slack_ns,0.005516
isp_top,max_delays_ns,0.7407
isp_top,period_ns,0.7407
isp_top,power_mw,161.165
isp_top,setup_slack_ns,0.017212
isp_top,synth_cells,279787
isp_top,timed_endpoints,102338
isp_top,wire_length_um,1.32715e+06
