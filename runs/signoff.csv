name,figure,value
irec,bench_cu32_cycles,255
irec,bench_dt16_cycles,91
irec,bench_lanes,4
irec,bench_turnaround_cycles,10
irec,bench_workload_samples_per_cycle,2.624
irec,cell_area_um2,15023.1
irec,core_area_um2,50021.5
irec,cu32_lane_cycles,1020
irec,die_area_um2,50021.5
irec,dt16_overhead_cycles,27
irec,excepted_endpoints,452
irec,exceptions,10
irec,hold_slack_ns,0.004635
irec,max_delays_ns,0.888889
irec,period_ns,0.888889
irec,power_mw,66.3067
irec,setup_slack_ns,0.030905
irec,synth_cells,72720
irec,timed_endpoints,91938
irec,wire_length_um,770654
irec-d1,bench_cu32_cycles,255
irec-d1,bench_dt16_cycles,91
irec-d1,bench_lanes,4
irec-d1,bench_turnaround_cycles,10
irec-d1,bench_workload_samples_per_cycle,2.624
irec-d1,cell_area_um2,14982.7
irec-d1,core_area_um2,50021.5
irec-d1,cu32_lane_cycles,1020
irec-d1,die_area_um2,50021.5
irec-d1,dt16_overhead_cycles,27
irec-d1,excepted_endpoints,444
irec-d1,exceptions,10
irec-d1,hold_slack_ns,0.005818
irec-d1,max_delays_ns,0.888889
irec-d1,period_ns,0.888889
irec-d1,power_mw,66.2902
irec-d1,setup_slack_ns,0.030742
irec-d1,synth_cells,72739
irec-d1,timed_endpoints,91906
irec-d1,wire_length_um,778877
irec-d2,bench_cu32_cycles,255
irec-d2,bench_dt16_cycles,91
irec-d2,bench_lanes,4
irec-d2,bench_turnaround_cycles,10
irec-d2,bench_workload_samples_per_cycle,2.624
irec-d2,cell_area_um2,15034.6
irec-d2,core_area_um2,50021.5
irec-d2,cu32_lane_cycles,1020
irec-d2,die_area_um2,50021.5
irec-d2,dt16_overhead_cycles,27
irec-d2,excepted_endpoints,444
irec-d2,exceptions,10
irec-d2,hold_slack_ns,0.005005
irec-d2,max_delays_ns,0.888889
irec-d2,period_ns,0.888889
irec-d2,power_mw,66.2768
irec-d2,setup_slack_ns,0.034128
irec-d2,synth_cells,72739
irec-d2,timed_endpoints,91882
irec-d2,wire_length_um,788115
irec-d3,bench_cu32_cycles,255
irec-d3,bench_dt16_cycles,91
irec-d3,bench_lanes,4
irec-d3,bench_turnaround_cycles,10
irec-d3,bench_workload_samples_per_cycle,2.624
irec-d3,cell_area_um2,15262.4
irec-d3,core_area_um2,50021.5
irec-d3,cu32_lane_cycles,1020
irec-d3,die_area_um2,50021.5
irec-d3,dt16_overhead_cycles,27
irec-d3,excepted_endpoints,444
irec-d3,exceptions,10
irec-d3,hold_slack_ns,0.009243
irec-d3,max_delays_ns,0.888889
irec-d3,period_ns,0.888889
irec-d3,power_mw,66.9497
irec-d3,setup_slack_ns,-0.241592
irec-d3,synth_cells,74518
irec-d3,timed_endpoints,91910
irec-d3,wire_length_um,795518
