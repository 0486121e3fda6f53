name,figure,value
mirror_partition,bench_cycles,4359
mirror_partition,bench_release_loaded_cells_per_kcycle,501
mirror_partition,bench_release_peak_cells_per_kcycle,500
mirror_partition,bench_workload_cells_per_kcycle,362
mirror_partition,bench_workload_from_ns,648
mirror_partition,bench_workload_to_ns,3648
mirror_partition,cell_area_um2,8431.42
mirror_partition,core_area_um2,26689.5
mirror_partition,die_area_um2,27442.7
mirror_partition,excepted_endpoints,4
mirror_partition,exceptions,4
mirror_partition,hold_slack_ns,0.006827
mirror_partition,max_delays_ns,1
mirror_partition,period_ns,1
mirror_partition,power_mw,71.7943
mirror_partition,setup_slack_ns,0.070906
mirror_partition,synth_cells,51667
mirror_partition,timed_endpoints,67476
mirror_partition,wire_length_um,358151
mirror_top,bench_cycles,14625
mirror_top,bench_partition_cells_per_kcycle,500
mirror_top,bench_steady_end_ns,4216
mirror_top,bench_steady_start_ns,1216
mirror_top,bench_write_cells_per_kcycle,2000
mirror_top,cell_area_um2,12334.7
mirror_top,core_area_um2,359184
mirror_top,die_area_um2,359184
mirror_top,excepted_endpoints,1882
mirror_top,exceptions,17
mirror_top,hold_slack_ns,-0.03147
mirror_top,max_delays_ns,13.5
mirror_top,period_ns,1
mirror_top,power_mw,623.343
mirror_top,setup_slack_ns,-0.112993
mirror_top,synth_cells,37032
mirror_top,timed_endpoints,86041
mirror_top,wire_length_um,2.17131e+06
