name,figure,value
khojak_pcg,bench_alternating_iteration_cycles,4180
khojak_pcg,bench_cycles,66876
khojak_pcg,bench_idle_end_ns,61338.8
khojak_pcg,bench_idle_start_ns,59636.8
khojak_pcg,bench_iteration_cycles,7470
khojak_pcg,bench_lanes,6
khojak_pcg,bench_load_end_ns,2601.08
khojak_pcg,bench_load_start_ns,8.935
khojak_pcg,bench_solve_end_ns,59512.6
khojak_pcg,bench_solve_start_ns,2601.08
khojak_pcg,bench_uneven_iteration_cycles,7470
khojak_pcg,bench_workload_iteration_cycles,7396
khojak_pcg,cell_area_um2,13270.2
khojak_pcg,core_area_um2,79160.4
khojak_pcg,die_area_um2,81660
khojak_pcg,excepted_endpoints,0
khojak_pcg,exceptions,1
khojak_pcg,hold_slack_ns,0.00652
khojak_pcg,iteration_cycle_margin,530
khojak_pcg,period_ns,0.851
khojak_pcg,power_mw,74.2235
khojak_pcg,setup_slack_ns,0.083009
khojak_pcg,synth_cells,72936
khojak_pcg,timed_endpoints,89433
khojak_pcg,wire_length_um,1.28432e+06
khojak_pcg_1250,bench_alternating_iteration_cycles,4180
khojak_pcg_1250,bench_cycles,66876
khojak_pcg_1250,bench_idle_end_ns,57662.8
khojak_pcg_1250,bench_idle_start_ns,56062.8
khojak_pcg_1250,bench_iteration_cycles,7470
khojak_pcg_1250,bench_lanes,6
khojak_pcg_1250,bench_load_end_ns,2445.2
khojak_pcg_1250,bench_load_start_ns,8.4
khojak_pcg_1250,bench_solve_end_ns,55946
khojak_pcg_1250,bench_solve_start_ns,2445.2
khojak_pcg_1250,bench_uneven_iteration_cycles,7470
khojak_pcg_1250,bench_workload_iteration_cycles,7396
khojak_pcg_1250,cell_area_um2,13270.2
khojak_pcg_1250,core_area_um2,79160.4
khojak_pcg_1250,die_area_um2,81660
khojak_pcg_1250,excepted_endpoints,0
khojak_pcg_1250,exceptions,1
khojak_pcg_1250,hold_slack_ns,0.00652
khojak_pcg_1250,iteration_cycle_margin,530
khojak_pcg_1250,period_ns,0.8
khojak_pcg_1250,power_mw,76.3884
khojak_pcg_1250,setup_slack_ns,0.032009
khojak_pcg_1250,synth_cells,72936
khojak_pcg_1250,timed_endpoints,89433
khojak_pcg_1250,wire_length_um,1.28432e+06
khojak_pcg_eco,bench_alternating_iteration_cycles,4180
khojak_pcg_eco,bench_cycles,66876
khojak_pcg_eco,bench_idle_end_ns,61338.8
khojak_pcg_eco,bench_idle_start_ns,59636.8
khojak_pcg_eco,bench_iteration_cycles,7470
khojak_pcg_eco,bench_lanes,6
khojak_pcg_eco,bench_load_end_ns,2601.08
khojak_pcg_eco,bench_load_start_ns,8.935
khojak_pcg_eco,bench_solve_end_ns,59512.6
khojak_pcg_eco,bench_solve_start_ns,2601.08
khojak_pcg_eco,bench_uneven_iteration_cycles,7470
khojak_pcg_eco,bench_workload_iteration_cycles,7396
khojak_pcg_eco,cell_area_um2,13360.8
khojak_pcg_eco,core_area_um2,79160.4
khojak_pcg_eco,die_area_um2,81660
khojak_pcg_eco,excepted_endpoints,0
khojak_pcg_eco,exceptions,2
khojak_pcg_eco,hold_slack_ns,0.006541
khojak_pcg_eco,iteration_cycle_margin,530
khojak_pcg_eco,period_ns,0.851
khojak_pcg_eco,power_mw,124.981
khojak_pcg_eco,setup_slack_ns,0.031856
khojak_pcg_eco,synth_cells,72014
khojak_pcg_eco,timed_endpoints,73078
khojak_pcg_eco,wire_length_um,1.25058e+06
khojak_pcg_metal,bench_alternating_iteration_cycles,4180
khojak_pcg_metal,bench_cycles,66876
khojak_pcg_metal,bench_idle_end_ns,61338.8
khojak_pcg_metal,bench_idle_start_ns,59636.8
khojak_pcg_metal,bench_iteration_cycles,7470
khojak_pcg_metal,bench_lanes,6
khojak_pcg_metal,bench_load_end_ns,2601.08
khojak_pcg_metal,bench_load_start_ns,8.935
khojak_pcg_metal,bench_solve_end_ns,59512.6
khojak_pcg_metal,bench_solve_start_ns,2601.08
khojak_pcg_metal,bench_uneven_iteration_cycles,7470
khojak_pcg_metal,bench_workload_iteration_cycles,7396
khojak_pcg_metal,cell_area_um2,13348.1
khojak_pcg_metal,core_area_um2,79160.4
khojak_pcg_metal,die_area_um2,81660
khojak_pcg_metal,excepted_endpoints,0
khojak_pcg_metal,exceptions,2
khojak_pcg_metal,hold_slack_ns,0.007206
khojak_pcg_metal,iteration_cycle_margin,530
khojak_pcg_metal,period_ns,0.851
khojak_pcg_metal,power_mw,125.338
khojak_pcg_metal,setup_slack_ns,0.022575
khojak_pcg_metal,synth_cells,72404
khojak_pcg_metal,timed_endpoints,73078
khojak_pcg_metal,wire_length_um,1.27545e+06
