name,figure,value
expander,bench_cycles,2928
expander,bench_cycles_per_launch,4
expander,bench_groups_per_cycle,16
expander,bench_lanes,2
expander,bench_steady_end_ns,1615
expander,bench_steady_start_ns,335
expander,cell_area_um2,9304.93
expander,core_area_um2,24361.4
expander,die_area_um2,25756.4
expander,excepted_endpoints,730
expander,exceptions,33
expander,groups_per_lane_cycle,8
expander,hold_slack_ns,0.008152
expander,max_delays_ns,11.25
expander,period_ns,1.25
expander,power_mw,53.9599
expander,setup_slack_ns,0.063008
expander,synth_cells,57539
expander,timed_endpoints,112054
expander,wire_length_um,506361
expander_eco1,bench_cycles,2928
expander_eco1,bench_cycles_per_launch,4
expander_eco1,bench_groups_per_cycle,16
expander_eco1,bench_lanes,2
expander_eco1,bench_steady_end_ns,1615
expander_eco1,bench_steady_start_ns,335
expander_eco1,cell_area_um2,9404.48
expander_eco1,core_area_um2,24361.4
expander_eco1,die_area_um2,25756.4
expander_eco1,excepted_endpoints,766
expander_eco1,exceptions,34
expander_eco1,groups_per_lane_cycle,8
expander_eco1,hold_slack_ns,0.006446
expander_eco1,max_delays_ns,12.25
expander_eco1,period_ns,1.25
expander_eco1,power_mw,54.2459
expander_eco1,setup_slack_ns,0.010171
expander_eco1,synth_cells,57497
expander_eco1,timed_endpoints,112054
expander_eco1,wire_length_um,558753
expander_eco2,bench_cycles,2928
expander_eco2,bench_cycles_per_launch,4
expander_eco2,bench_groups_per_cycle,16
expander_eco2,bench_lanes,2
expander_eco2,bench_steady_end_ns,1615
expander_eco2,bench_steady_start_ns,335
expander_eco2,cell_area_um2,9404.48
expander_eco2,core_area_um2,24361.4
expander_eco2,die_area_um2,25756.4
expander_eco2,excepted_endpoints,738
expander_eco2,exceptions,36
expander_eco2,groups_per_lane_cycle,8
expander_eco2,hold_slack_ns,0.006446
expander_eco2,max_delays_ns,12.25
expander_eco2,period_ns,1.25
expander_eco2,power_mw,54.2458
expander_eco2,setup_slack_ns,0.007876
expander_eco2,synth_cells,57485
expander_eco2,timed_endpoints,112052
expander_eco2,wire_length_um,558747
expander_eco3,bench_cycles,2928
expander_eco3,bench_cycles_per_launch,4
expander_eco3,bench_groups_per_cycle,16
expander_eco3,bench_lanes,2
expander_eco3,bench_steady_end_ns,1615
expander_eco3,bench_steady_start_ns,335
expander_eco3,cell_area_um2,9404.48
expander_eco3,core_area_um2,24361.4
expander_eco3,die_area_um2,25756.4
expander_eco3,excepted_endpoints,738
expander_eco3,exceptions,36
expander_eco3,groups_per_lane_cycle,8
expander_eco3,hold_slack_ns,0.007801
expander_eco3,max_delays_ns,12.25
expander_eco3,period_ns,1.25
expander_eco3,power_mw,54.2252
expander_eco3,setup_slack_ns,0.007816
expander_eco3,synth_cells,57485
expander_eco3,timed_endpoints,112052
expander_eco3,wire_length_um,559008
expander_eco4,bench_cycles,2928
expander_eco4,bench_cycles_per_launch,4
expander_eco4,bench_groups_per_cycle,16
expander_eco4,bench_lanes,2
expander_eco4,bench_steady_end_ns,1615
expander_eco4,bench_steady_start_ns,335
expander_eco4,cell_area_um2,9406.46
expander_eco4,core_area_um2,24361.4
expander_eco4,die_area_um2,25756.4
expander_eco4,excepted_endpoints,744
expander_eco4,exceptions,37
expander_eco4,groups_per_lane_cycle,8
expander_eco4,hold_slack_ns,0.00772
expander_eco4,max_delays_ns,20.25
expander_eco4,period_ns,1.25
expander_eco4,power_mw,54.2273
expander_eco4,setup_slack_ns,0.007125
expander_eco4,synth_cells,57383
expander_eco4,timed_endpoints,112052
expander_eco4,wire_length_um,559615
