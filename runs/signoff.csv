name,figure,value
sebastopol_mshr,bench_bist_cycles,1800
sebastopol_mshr,bench_fill_latency_max,3
sebastopol_mshr,bench_fill_sectors_per_kcycle,1000
sebastopol_mshr,bench_store_sectors_per_kcycle,1000
sebastopol_mshr,bench_workload_end_ns,2509
sebastopol_mshr,bench_workload_start_ns,623
sebastopol_mshr,cell_area_um2,13303.5
sebastopol_mshr,core_area_um2,31615.3
sebastopol_mshr,die_area_um2,33181.3
sebastopol_mshr,excepted_endpoints,8624
sebastopol_mshr,exceptions,30
sebastopol_mshr,hold_slack_ns,0.009623
sebastopol_mshr,max_delays_ns,72.829
sebastopol_mshr,period_ns,0.943
sebastopol_mshr,power_mw,120.874
sebastopol_mshr,setup_slack_ns,0.010042
sebastopol_mshr,synth_cells,86887
sebastopol_mshr,timed_endpoints,143501
sebastopol_mshr,wire_length_um,1.02612e+06
