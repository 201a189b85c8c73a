name,figure,value
irec,bench_cu32_cycles,255
irec,bench_dt16_cycles,91
irec,bench_lanes,4
irec,bench_turnaround_cycles,10
irec,bench_workload_samples_per_cycle,2.624
irec,cell_area_um2,14700.8
irec,core_area_um2,50021.5
irec,cu32_lane_cycles,1020
irec,die_area_um2,50021.5
irec,dt16_overhead_cycles,27
irec,excepted_endpoints,444
irec,exceptions,10
irec,hold_slack_ns,0.005915
irec,max_delays_ns,0.888889
irec,period_ns,0.888889
irec,power_mw,66.5494
irec,setup_slack_ns,0.028814
irec,synth_cells,72080
irec,timed_endpoints,91614
irec,wire_length_um,777186
