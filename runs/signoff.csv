name,figure,value
pvpu_part,bench_cycles,16606
pvpu_part,bench_cycles_per_output,10
pvpu_part,bench_workload_end_ns,13058
pvpu_part,bench_workload_start_ns,9904
pvpu_part,cell_area_um2,3447.34
pvpu_part,core_area_um2,8058.66
pvpu_part,die_area_um2,8092.95
pvpu_part,excepted_endpoints,0
pvpu_part,exceptions,4
pvpu_part,hold_slack_ns,0.007898
pvpu_part,period_ns,0.8138
pvpu_part,power_mw,21.0903
pvpu_part,setup_slack_ns,0.015161
pvpu_part,synth_cells,20630
pvpu_part,timed_endpoints,13922
pvpu_part,wire_length_um,123302
pvpu_part_1352,bench_cycles,17845
pvpu_part_1352,bench_cycles_per_output,10
pvpu_part_1352,bench_workload_end_ns,12771
pvpu_part_1352,bench_workload_start_ns,9904
pvpu_part_1352,cell_area_um2,3456.48
pvpu_part_1352,core_area_um2,8058.66
pvpu_part_1352,die_area_um2,8092.95
pvpu_part_1352,excepted_endpoints,0
pvpu_part_1352,exceptions,4
pvpu_part_1352,hold_slack_ns,0.005038
pvpu_part_1352,period_ns,0.7398
pvpu_part_1352,power_mw,22.4518
pvpu_part_1352,setup_slack_ns,0.011085
pvpu_part_1352,synth_cells,20874
pvpu_part_1352,timed_endpoints,13922
pvpu_part_1352,wire_length_um,123793
pvpu_top,bench_cycles,16606
pvpu_top,bench_cycles_per_output,10
pvpu_top,bench_workload_end_ns,13058
pvpu_top,bench_workload_start_ns,9904
pvpu_top,cell_area_um2,3907.38
pvpu_top,core_area_um2,83580.7
pvpu_top,die_area_um2,83580.7
pvpu_top,excepted_endpoints,660
pvpu_top,exceptions,12
pvpu_top,hold_slack_ns,0.006419
pvpu_top,max_delays_ns,0.8138
pvpu_top,period_ns,0.8138
pvpu_top,power_mw,97.7335
pvpu_top,setup_slack_ns,0
pvpu_top,synth_cells,12158
pvpu_top,timed_endpoints,26348
pvpu_top,wire_length_um,376982
pvpu_top_1352,bench_cycles,17845
pvpu_top_1352,bench_cycles_per_output,10
pvpu_top_1352,bench_workload_end_ns,12771
pvpu_top_1352,bench_workload_start_ns,9904
pvpu_top_1352,cell_area_um2,3792.01
pvpu_top_1352,core_area_um2,83580.7
pvpu_top_1352,die_area_um2,83580.7
pvpu_top_1352,excepted_endpoints,660
pvpu_top_1352,exceptions,12
pvpu_top_1352,hold_slack_ns,0.006974
pvpu_top_1352,max_delays_ns,0.7398
pvpu_top_1352,period_ns,0.7398
pvpu_top_1352,power_mw,104.024
pvpu_top_1352,setup_slack_ns,0
pvpu_top_1352,synth_cells,12099
pvpu_top_1352,timed_endpoints,26348
pvpu_top_1352,wire_length_um,380895
pvpu_top_rect,bench_cycles,16606
pvpu_top_rect,bench_cycles_per_output,10
pvpu_top_rect,bench_workload_end_ns,13058
pvpu_top_rect,bench_workload_start_ns,9904
pvpu_top_rect,cell_area_um2,3571.85
pvpu_top_rect,core_area_um2,54869.8
pvpu_top_rect,die_area_um2,54869.8
pvpu_top_rect,excepted_endpoints,664
pvpu_top_rect,exceptions,12
pvpu_top_rect,hold_slack_ns,0.006594
pvpu_top_rect,max_delays_ns,0.8138
pvpu_top_rect,period_ns,0.8138
pvpu_top_rect,power_mw,96.7008
pvpu_top_rect,setup_slack_ns,0.049131
pvpu_top_rect,synth_cells,12092
pvpu_top_rect,timed_endpoints,26352
pvpu_top_rect,wire_length_um,271740
