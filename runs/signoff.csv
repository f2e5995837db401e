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
pvpu_top,bench_cycles,16606
pvpu_top,bench_cycles_per_output,10
pvpu_top,bench_workload_end_ns,13058
pvpu_top,bench_workload_start_ns,9904
pvpu_top,cell_area_um2,3676.41
pvpu_top,core_area_um2,83580.7
pvpu_top,die_area_um2,83580.7
pvpu_top,excepted_endpoints,660
pvpu_top,exceptions,12
pvpu_top,hold_slack_ns,0.007468
pvpu_top,max_delays_ns,0.8138
pvpu_top,period_ns,0.8138
pvpu_top,power_mw,97.4228
pvpu_top,setup_slack_ns,0.040585
pvpu_top,synth_cells,12061
pvpu_top,timed_endpoints,26345
pvpu_top,wire_length_um,375448
