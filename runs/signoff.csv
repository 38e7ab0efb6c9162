name,figure,value
sebastopol_mshr,bench_bist_cycles,1800
sebastopol_mshr,bench_fill_latency_max,3
sebastopol_mshr,bench_fill_sectors_per_kcycle,1000
sebastopol_mshr,bench_store_sectors_per_kcycle,1000
sebastopol_mshr,bench_workload_end_ns,2509
sebastopol_mshr,bench_workload_start_ns,623
sebastopol_mshr,cell_area_um2,13209.5
sebastopol_mshr,core_area_um2,31615.3
sebastopol_mshr,die_area_um2,33181.3
sebastopol_mshr,excepted_endpoints,10933
sebastopol_mshr,exceptions,29
sebastopol_mshr,hold_slack_ns,0.003193
sebastopol_mshr,max_delays_ns,72.829
sebastopol_mshr,period_ns,0.943
sebastopol_mshr,power_mw,120.118
sebastopol_mshr,setup_slack_ns,0.010818
sebastopol_mshr,synth_cells,86388
sebastopol_mshr,timed_endpoints,143151
sebastopol_mshr,wire_length_um,985798
