name,figure,value
kcal,bench_latency_cycles,21
kcal,bench_samples_per_cycle,8
kcal,bench_solve_cycles,173848
kcal,bench_solver_cells,3
kcal,cell_area_um2,10057.5
kcal,core_area_um2,35011.1
kcal,die_area_um2,36057.6
kcal,excepted_endpoints,836
kcal,exceptions,11
kcal,hold_slack_ns,-0.008651
kcal,max_delays_ns,0.7
kcal,period_ns,0.941176
kcal,power_mw,134.391
kcal,setup_slack_ns,0.035502
kcal,solver_cell_cycles,521544
kcal,synth_cells,59972
kcal,timed_endpoints,52450
kcal,wire_length_um,396726
