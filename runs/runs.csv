run,stage,solver_cells,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,utilization_pct,slvt_pct,run_minutes,date,commit,record
1,place,9,-164.1,-358.6,18.0,0.0997,101,14504,41,0,8.1,2026-12-22,ce6b0be + uncommitted,placement_1
2,place,9,11.5,0.0,18.2,0.0988,0,14506,41,0,8.4,2026-12-22,ce6b0be + uncommitted,placement_2
3a,place,9,11.0,0.0,18.2,0.0988,0,14542,42,0,17.6,2026-12-22,ce6b0be + uncommitted,placement_3
3b,place,3,13.5,0.0,18.0,0.0985,0,13317,38,0,12.8,2026-12-22,ce6b0be + uncommitted,placement_3
4,place,3,13.5,0.0,18.0,0.0985,0,13317,38,0,9.5,2026-12-22,763942e + uncommitted,placement_3
5,place,3,13.5,0.0,18.0,0.0985,0,13317,38,0,10.6,2026-12-22,0b30962 + uncommitted,placement_3
