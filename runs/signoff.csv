name,figure,value
pvpu_part,bench_cycles,16606
pvpu_part,bench_cycles_per_output,10
pvpu_part,bench_workload_end_ns,13058
pvpu_part,bench_workload_start_ns,9904
pvpu_part,cell_area_um2,3411.09
pvpu_part,core_area_um2,8058.66
pvpu_part,die_area_um2,8092.95
pvpu_part,excepted_endpoints,0
pvpu_part,exceptions,4
pvpu_part,hold_slack_ns,0.010347
pvpu_part,period_ns,0.8138
pvpu_part,power_mw,39.9974
pvpu_part,setup_slack_ns,0.014822
pvpu_part,synth_cells,20576
pvpu_part,timed_endpoints,13952
pvpu_part,wire_length_um,123921
pvpu_part_eco,bench_cycles,16606
pvpu_part_eco,bench_cycles_per_output,10
pvpu_part_eco,bench_workload_end_ns,13058
pvpu_part_eco,bench_workload_start_ns,9904
pvpu_part_eco,cell_area_um2,3420.13
pvpu_part_eco,core_area_um2,8058.66
pvpu_part_eco,die_area_um2,8092.95
pvpu_part_eco,excepted_endpoints,0
pvpu_part_eco,exceptions,4
pvpu_part_eco,hold_slack_ns,0.005385
pvpu_part_eco,period_ns,0.8138
pvpu_part_eco,power_mw,40.032
pvpu_part_eco,setup_slack_ns,0.015489
pvpu_part_eco,synth_cells,20547
pvpu_part_eco,timed_endpoints,13952
pvpu_part_eco,wire_length_um,138094
pvpu_part_eco2,bench_cycles,16606
pvpu_part_eco2,bench_cycles_per_output,10
pvpu_part_eco2,bench_workload_end_ns,13058
pvpu_part_eco2,bench_workload_start_ns,9904
pvpu_part_eco2,cell_area_um2,3474.63
pvpu_part_eco2,core_area_um2,8058.66
pvpu_part_eco2,die_area_um2,8092.95
pvpu_part_eco2,excepted_endpoints,0
pvpu_part_eco2,exceptions,4
pvpu_part_eco2,hold_slack_ns,0.010347
pvpu_part_eco2,period_ns,0.8138
pvpu_part_eco2,power_mw,40.0065
pvpu_part_eco2,setup_slack_ns,0.015146
pvpu_part_eco2,synth_cells,20547
pvpu_part_eco2,timed_endpoints,13952
pvpu_part_eco2,wire_length_um,133197
pvpu_part_eco3,bench_cycles,16606
pvpu_part_eco3,bench_cycles_per_output,10
pvpu_part_eco3,bench_workload_end_ns,13058
pvpu_part_eco3,bench_workload_start_ns,9904
pvpu_part_eco3,cell_area_um2,3474.63
pvpu_part_eco3,core_area_um2,8058.66
pvpu_part_eco3,die_area_um2,8092.95
pvpu_part_eco3,excepted_endpoints,0
pvpu_part_eco3,exceptions,4
pvpu_part_eco3,hold_slack_ns,0.010005
pvpu_part_eco3,period_ns,0.8138
pvpu_part_eco3,power_mw,40.0133
pvpu_part_eco3,setup_slack_ns,0.014466
pvpu_part_eco3,synth_cells,20675
pvpu_part_eco3,timed_endpoints,13952
pvpu_part_eco3,wire_length_um,136900
pvpu_top,bench_cycles,16606
pvpu_top,bench_cycles_per_output,10
pvpu_top,bench_workload_end_ns,13058
pvpu_top,bench_workload_start_ns,9904
pvpu_top,cell_area_um2,3529.21
pvpu_top,core_area_um2,83580.7
pvpu_top,die_area_um2,83580.7
pvpu_top,excepted_endpoints,652
pvpu_top,exceptions,12
pvpu_top,hold_slack_ns,0.002447
pvpu_top,max_delays_ns,0.8138
pvpu_top,period_ns,0.8138
pvpu_top,power_mw,175.712
pvpu_top,setup_slack_ns,0
pvpu_top,synth_cells,12226
pvpu_top,timed_endpoints,26157
pvpu_top,wire_length_um,350154
pvpu_top_eco,bench_cycles,16606
pvpu_top_eco,bench_cycles_per_output,10
pvpu_top_eco,bench_workload_end_ns,13058
pvpu_top_eco,bench_workload_start_ns,9904
pvpu_top_eco,cell_area_um2,3529.21
pvpu_top_eco,core_area_um2,83580.7
pvpu_top_eco,die_area_um2,83580.7
pvpu_top_eco,excepted_endpoints,652
pvpu_top_eco,exceptions,12
pvpu_top_eco,hold_slack_ns,0.002447
pvpu_top_eco,max_delays_ns,0.8138
pvpu_top_eco,period_ns,0.8138
pvpu_top_eco,power_mw,175.851
pvpu_top_eco,setup_slack_ns,0
pvpu_top_eco,synth_cells,12226
pvpu_top_eco,timed_endpoints,26157
pvpu_top_eco,wire_length_um,350154
pvpu_top_eco2,bench_cycles,16606
pvpu_top_eco2,bench_cycles_per_output,10
pvpu_top_eco2,bench_workload_end_ns,13058
pvpu_top_eco2,bench_workload_start_ns,9904
pvpu_top_eco2,cell_area_um2,3529.21
pvpu_top_eco2,core_area_um2,83580.7
pvpu_top_eco2,die_area_um2,83580.7
pvpu_top_eco2,excepted_endpoints,652
pvpu_top_eco2,exceptions,12
pvpu_top_eco2,hold_slack_ns,0.002447
pvpu_top_eco2,max_delays_ns,0.8138
pvpu_top_eco2,period_ns,0.8138
pvpu_top_eco2,power_mw,175.748
pvpu_top_eco2,setup_slack_ns,0
pvpu_top_eco2,synth_cells,12226
pvpu_top_eco2,timed_endpoints,26157
pvpu_top_eco2,wire_length_um,350154
pvpu_top_eco3,bench_cycles,16606
pvpu_top_eco3,bench_cycles_per_output,10
pvpu_top_eco3,bench_workload_end_ns,13058
pvpu_top_eco3,bench_workload_start_ns,9904
pvpu_top_eco3,cell_area_um2,3529.21
pvpu_top_eco3,core_area_um2,83580.7
pvpu_top_eco3,die_area_um2,83580.7
pvpu_top_eco3,excepted_endpoints,652
pvpu_top_eco3,exceptions,12
pvpu_top_eco3,hold_slack_ns,0.002447
pvpu_top_eco3,max_delays_ns,0.8138
pvpu_top_eco3,period_ns,0.8138
pvpu_top_eco3,power_mw,175.776
pvpu_top_eco3,setup_slack_ns,0
pvpu_top_eco3,synth_cells,12226
pvpu_top_eco3,timed_endpoints,26157
pvpu_top_eco3,wire_length_um,350154
