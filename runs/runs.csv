run,stage,solver_cells,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,utilization_pct,slvt_pct,run_minutes,date,commit,record
1,place,9,-164.1,-358.6,18.0,0.0997,101,14504,41,0,8.1,2026-12-22,ce6b0be + uncommitted,placement_1
2,place,9,11.5,0.0,18.2,0.0988,0,14506,41,0,8.4,2026-12-22,ce6b0be + uncommitted,placement_2
3a,place,9,11.0,0.0,18.2,0.0988,0,14542,42,0,17.6,2026-12-22,ce6b0be + uncommitted,placement_3
3b,place,3,13.5,0.0,18.0,0.0985,0,13317,38,0,12.8,2026-12-22,ce6b0be + uncommitted,placement_3
4,place,3,13.5,0.0,18.0,0.0985,0,13317,38,0,9.5,2026-12-22,763942e + uncommitted,placement_3
5,place,3,13.5,0.0,18.0,0.0985,0,13317,38,0,10.6,2026-12-22,0b30962 + uncommitted,placement_3
T1,place,3,19.8,0.0,18.3,,,13325,38,0,,2026-12-22,e1342f5 RTL + 27c31af flow,route_1
T1,cts,3,17.0,0.0,9.2,,,13791,39,0,,2026-12-22,e1342f5 RTL + 27c31af flow,route_1
T1,groute,3,-7.0,-0.011,8.0,0,,13907,40,0,,2026-12-22,e1342f5 RTL + 27c31af flow,route_1
T1,route,3,,,,0,stopped: 6 nets without access (DRT-0255),13907,40,0,,2026-12-22,e1342f5 RTL + 27c31af flow,route_1
T2,place,3,53.7,0.0,18.1,,,13094,37,0,,2026-12-22,dda6402,route_1
T2,cts,3,46.3,0.0,7.9,,,13762,39,0,,2026-12-22,dda6402,route_1
T2,groute,3,-1.7,-0.013,5.2,0,,13896,40,0,,2026-12-22,dda6402,route_1
T2,route,3,,,,0,about 500 after 50 iterations (stopped),13896,40,0,,2026-12-22,dda6402,route_1
T3,groute,3,15.6,0.0,-0.6,0,,13896,40,0,,2026-12-22,d93b8cb,route_1
T3,route,3,35.5,0.0,-0.5,0,0,13896,40,0,48,2026-12-23,d93b8cb,route_1
T3,signoff,3,35.5,0.0,-8.7,0,see signoff_1,13897,39.7,0,23,2026-12-23,d3f5e9d,signoff_1
N1,place,3,19.9,0.0,18.1,,,13108,49,0,10,2026-12-23,874000e to 93a5ee7,floorplan_2
N1,cts,3,11.2,0.0,8.4,,,13777,52,0,12,2026-12-23,874000e to 93a5ee7,floorplan_2
N1,groute,3,-12.9,-0.052,1.1,0,,13912,52,0,6,2026-12-23,874000e to 93a5ee7,floorplan_2
N1,route,3,,,,0,0,13912,52,0,40,2026-12-23,874000e to 93a5ee7,floorplan_2
N1,eco,3,,,-8.9,0,stopped: 861 router violations after 2 iterations,,,,35,2026-12-23,5247665 + uncommitted,eco_1
R1,signoff,3,2.3,0.0,-2.9,0,0,13791,52.0,0,180,2026-12-23,68d896a with 03d0eee and 75bfc00,signoff_2
R2,eco,3,,,,0,stopped: DRT-0206 after the shift round (3 times),,,,60,2026-12-23,f85bd01 to 5aa7771,eco_1
R2,signoff,3,-6.7,-0.019,-2.3,0,lvs: 7 clock nets open,,52.0,0,30,2026-12-23,106c033,signoff_2
S1,synth,3,,,,,,,,,2,2026-12-23,97641ce,signoff_3
G1,groute,3,9.2,0.0,8.1,0,,13919,52,0,6,2026-12-23,97641ce on R1's placed database,signoff_3
R3,signoff,3,15.9,0.0,-19.2,0,0,13735,51.8,0,128,2026-12-23,97641ce,signoff_3
G2,groute shift,3,,,7.5,0,,13886,52,0,5,2026-12-23,78f345a on R3's global-routed database,signoff_3
R4,signoff,3,16.5,0.0,-0.9,0,0,13765,51.9,0,112,2026-12-23,97641ce to groute then 78f345a,signoff_3
R5,signoff,3,16.5,0.0,2.1,0,0,13765,51.9,0,44,2026-12-23,6c52e1a from the ECO on R4's routed database,signoff_4
1.0,release,3,16.5,0.0,2.1,0,0,13765,51.9,0,175,2026-12-23,d67b198 clean rebuild,release_1_0
D1,signoff (1.1 ECO),3,7.6,0.0,2.1,0,15,13887,52.4,0,87,2026-12-24,1d98a0b 1.0 database then 6f95fac ECO and 69225bd sign-off,signoff_1_1_d1
D2,signoff (1.1 ECO),3,6.2,0.0,2.2,0,0,13887,52.4,0,174,2026-12-24,1d98a0b 1.0 database then d9de04a ECO (run as P6) and sign-off,signoff_1_1_d2
1.1,release (1.1 ECO),3,6.2,0.0,2.2,0,0,13887,52.4,0,354,2026-12-24,00059da clean rebuild (1.0 database and ECO),release_1_1
G12,groute,3,0.2,0.0,8.0,0,,13961,52,0,28,2026-12-25,9119303 clean run of release 1.2,release_1_2
1.2,release,3,2.5,0.0,2.3,0,0,13844,52.2,0,181,2026-12-25,12d5eaf clean run (flow stages at 9119303),release_1_2
1.3,release (documents),3,2.5,0.0,2.3,0,0,13844,52.2,0,45,2026-12-25,64111d1 --release on the 1.2 build,release_1_3
