name,figure,value
kcal,bench_latency_cycles,21
kcal,bench_samples_per_cycle,8
kcal,bench_solve_cycles,173848
kcal,bench_solver_cells,3
kcal,cell_area_um2,10151.7
kcal,core_area_um2,26747.6
kcal,die_area_um2,27663.4
kcal,die_aspect,1.6
kcal,excepted_endpoints,908
kcal,exceptions,11
kcal,hold_slack_ns,0.002299
kcal,max_delays_ns,0.7
kcal,period_ns,0.941176
kcal,power_mw,134.195
kcal,setup_slack_ns,0.00254
kcal,solver_cell_cycles,521544
kcal,synth_cells,60326
kcal,timed_endpoints,52240
kcal,wire_length_um,406977
