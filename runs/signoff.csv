name,figure,value
mirror_partition,bench_cycles,4359
mirror_partition,bench_release_loaded_cells_per_kcycle,450
mirror_partition,bench_release_peak_cells_per_kcycle,500
mirror_partition,bench_workload_cells_per_kcycle,362
mirror_partition,bench_workload_from_ns,648
mirror_partition,bench_workload_to_ns,3648
mirror_partition,cell_area_um2,8136.82
mirror_partition,core_area_um2,26702
mirror_partition,die_area_um2,27455.4
mirror_partition,excepted_endpoints,4
mirror_partition,exceptions,4
mirror_partition,hold_slack_ns,0.002722
mirror_partition,max_delays_ns,1
mirror_partition,period_ns,1
mirror_partition,power_mw,71.6406
mirror_partition,setup_slack_ns,0.077806
mirror_partition,synth_cells,49183
mirror_partition,timed_endpoints,66384
mirror_partition,wire_length_um,332410
