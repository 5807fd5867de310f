run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
cluster_first_place_1,noc_cluster,detail_place,-1159.7,-1227964.0,14.7,,,
cluster_first_place_2,noc_cluster,detail_place,-156.4,-5535.2,14.6,,,
cluster_first_place_3,noc_cluster,detail_place,-72.9,,14.8,,,
cluster_first_place_4,noc_cluster,detail_place,-15.6,,12.9,,,
cluster_first_place_5,noc_cluster,detail_place,-16.7,,12.9,,,
cluster_first_place_6,noc_cluster,detail_place,-1.8,,13.3,,,
cluster_first_place_7,noc_cluster,detail_place,-15.9,-15.9,14.0,,,
cluster_first_place_7,noc_cluster,global_route,-7.1,,14.4,0,,1989.0
cluster_first_place_8,noc_cluster,detail_place,-32.7,-97.3,14.0,,,
cluster_first_place_8,noc_cluster,global_route,-45.3,,14.4,0,,1990.7
cluster_first_place_9,noc_cluster,detail_place,-23.7,-23.7,14.3,,,1986.7
cluster_first_place_9,noc_cluster,global_route,1.7,,15.7,0,,1986.7
tile_first_place,noc_tile,detail_place,-169.4,-10164.3,10.3,0,not run,4534
tile_first_place_depth5,noc_tile,detail_place,-151.8,-10610.1,8.4,0,not run,5135
tile_abc_target,noc_tile,detail_place,-169.4,-10164.3,10.3,0,not run,4534
tile_ci_port_buffers,noc_tile,global_place,not run,not run,not run,not run,not run,4555
tile_place,noc_tile,detail_place,-80.1,-7435.0,7.9,0,not run,4534
tile_place_depth5,noc_tile,detail_place,-83.9,-4986.8,8.8,0,not run,5105
tile_depth5_place_before,noc_tile,detail_place,-32.3,-1662.6,9.5,0,not run,5153
tile_depth5_place,noc_tile,detail_place,-7.3,-7.3,9.5,0,not run,5159
cluster_depth5_place_1,noc_cluster,detail_place,-50.7,,13.4,,,
cluster_depth5_place_2,noc_cluster,detail_place,-38.3,,13.1,,,
cluster_depth5_place_3,noc_cluster,detail_place,57.4,,15.1,,,
cluster_depth5_place_4,noc_cluster,detail_place,-33.0,,15.9,,,
cluster_depth5_place_5,noc_cluster,detail_place,45.6,0.0,13.6,,,
tile_backend_cts_1,noc_tile,clock_tree,-183.9,-32888.1,-45.2,,,
tile_backend_cts_2,noc_tile,clock_tree,-59.0,-1205.6,-1.5,,,
tile_backend_cts_3,noc_tile,clock_tree,-57.4,-8381.1,3.3,,,5781
tile_backend_cts_4,noc_tile,clock_tree,-57.4,-1095.9,3.3,,,5783
tile_backend_route_1,noc_tile,global_route,-70.2,-2203.9,5.0,0,,5815
tile_ci_checks,noc_tile,global_place,not run,not run,not run,not run,not run,not run
tile_backend_route_1,noc_tile,detail_route,not run,not run,not run,0,13024,5815
tile_backend_route_2,noc_tile,detail_route,not run,not run,not run,0,7138,5815
tile_gate_enable_cts,noc_tile,clock_tree,-37.6,-945.9,2.1,,,5667
tile_gate_enable_cts,noc_tile,global_route,-48.9,-1724.4,5.0,0,,5703
tile_balance_probe,noc_tile,clock_tree,-58.8,-2617.2,-35.2,,,5433
tile_staging_cts,noc_tile,clock_tree,-28.7,-148.4,-0.9,,,5995
tile_staging_cts,noc_tile,global_route,-37.4,-249.4,5.0,0,,6035
tile_request_skew_cts,noc_tile,clock_tree,-0.5,-0.5,-2.1,,,5873
tile_request_skew_cts,noc_tile,global_route,-9.7,-29.0,2.0,0,,5898
cluster_clock_tree_a,noc_cluster,clock_tree,-301.2,-1355.8,-48.0,,,
cluster_clock_tree_b,noc_cluster,clock_tree,5.0,0.0,10.0,,,2288
cluster_clock_tree_c,noc_cluster,clock_tree,0.3,0.0,7.9,,,2307
cluster_clock_tree_c,noc_cluster,global_route,-8.2,-50.9,10.0,0,,2315
cluster_clock_tree_c,noc_cluster,detail_route,not run,not run,not run,0,0,2315
cluster_clock_tree_c,noc_cluster,final,-4.0,-4.0,-14.2,0,0,2315
cluster_clock_tree_d,noc_cluster,clock_tree,5.6,0.0,4.8,,,2318
tile_request_skew_route,noc_tile,detail_route,,,,0,0,5941
cluster_first_route,noc_cluster,detail_place,15.2,,14.6,,,
cluster_first_route,noc_cluster,clock_tree,-10.8,-20.6,10.0,,,2322.5
cluster_first_route,noc_cluster,global_route,1.3,0.0,10.0,0,,2338.5
cluster_first_route,noc_cluster,detail_route,not run,not run,not run,0,0,2338.5
cluster_first_route,noc_cluster,final,14.6,0.0,-7.1,0,0,2338.5
tile_request_skew_eco,noc_tile,final,-2.6,-2.6,-0.1,0,0,5898
tile_request_skew_eco_signoff,noc_tile,signoff,-2.9,-2.9,0.0,0,0,5898
tile_rebuild,noc_tile,final,-2.6,-2.6,-0.1,0,0,5898
tile_rebuild_signoff,noc_tile,signoff,-2.9,-2.9,0.0,0,0,5898
cluster_early_views_2,noc_cluster,final,-2.9,-2.9,5.7,0,0,2433.6
cluster_routed_tile,noc_cluster,detail_place,32.7,,14.6,,,
cluster_routed_tile,noc_cluster,clock_tree,5.1,0.0,15.0,,,2324.4
cluster_routed_tile,noc_cluster,global_route,7.9,0.0,15.0,0,,2348.4
cluster_routed_tile,noc_cluster,detail_route,,,,0,0,2348.4
cluster_routed_tile,noc_cluster,final,6.4,0.0,6.1,0,0,2348.4
cluster_routed_tile_signoff,noc_cluster,signoff,6.4,0.0,6.5,0,0,2348.4
tile_grid_trial,noc_tile,global_route,-7.0,-10.0,2.0,0,,5898
tile_grid_trial,noc_tile,final,-1.1,-1.1,-8.7,0,0,5898
tile_grid_trial_signoff,noc_tile,signoff,-1.1,-1.1,-8.7,,,5898
cluster_grid_margins,noc_cluster,clock_tree,1.6,0.0,5.1,,,2439.5
cluster_grid_margins,noc_cluster,global_route,-8.2,-10.4,8.0,0,,2469.5
cluster_grid_margins,noc_cluster,detail_route,,,,0,0,2469.5
cluster_grid_margins,noc_cluster,final,-9.4,-9.4,7.5,0,0,2469.5
cluster_grid_margins_signoff,noc_cluster,signoff,-9.4,-9.4,8.0,0,0,2469.5
tile_grid_trial_2,noc_tile,global_route,-2.7,-4.7,1.8,0,,5902
tile_grid_trial_2,noc_tile,final,0.5,0.0,0.0,0,0,5902
tile_grid_trial_2_signoff,noc_tile,signoff,0.6,0.0,0.0,0,0,5902
tile_closure_1,noc_tile,global_route,0.2,0.0,2.0,0,,5921.8
tile_closure_1,noc_tile,final,10.9,0.0,0.0,0,0,5921.8
tile_closure_1_signoff,noc_tile,signoff,10.9,0.0,0.0,0,0,5921.8
tile_closure_2,noc_tile,clock_tree,5.1,0.0,-0.3,,,5926.5
tile_closure_2,noc_tile,global_route,4.2,0.0,2.0,0,,5948.0
tile_closure_2,noc_tile,final,2.4,0.0,0.1,0,0,5948.0
tile_closure_2_signoff,noc_tile,signoff,2.4,0.0,0.1,0,0,5948.0
cluster_closure,noc_cluster,clock_tree,4.7,0.0,3.3,,,2745.0
cluster_closure,noc_cluster,global_route,15.5,0.0,7.8,0,,2818.6
cluster_closure,noc_cluster,final,35.2,0.0,-3.8,0,0,2818.6
cluster_closure_signoff,noc_cluster,signoff,35.0,0.0,-3.8,0,0,2818.6
release_1,noc_tile,final,2.4,0.0,0.1,0,0,5948.0
release_1_signoff,noc_tile,signoff,2.4,0.0,0.1,0,0,5948.0
release_1,noc_cluster,clock_tree,4.7,0.0,3.3,,,2744.9
release_1,noc_cluster,global_route,15.7,0.0,7.6,0,,2817.7
release_1,noc_cluster,route,35.6,0.0,-4.9,0,0,2817.7
release_1,noc_cluster,eco,,,,,0,2818.6
release_1,noc_cluster,final,5.6,0.0,4.7,0,0,2818.6
release_1_signoff,noc_cluster,signoff,6.3,0.0,4.8,0,0,2818.6
release_2_signoff,noc_tile,signoff,2.5,0.0,0.0,,0,5947.6
release_2,noc_cluster,eco,,,,,232,2797.9
release_2_signoff,noc_cluster,signoff,10.3,0.0,4.5,,0,2797.9
build_repeat_a,noc_tile,cts,4.8,0.0,2.0,,,5926.5
build_repeat_a,noc_tile,global_route,3.8,0.0,2.0,,,5955.9
build_repeat_a,noc_cluster,cts,5.7,0.0,2.3,,,2726.8
build_repeat_a,noc_cluster,global_route,16.7,0.0,5.6,,,2797.4
eco_markers,noc_cluster,eco,,,,,0,
release_3,noc_tile,cts,4.8,0.0,2.0,,,5926.5
release_3,noc_tile,global_route,3.8,0.0,2.0,,,5955.9
release_3,noc_tile,route,,,,,0,
release_3_signoff,noc_tile,signoff,5.2,0.0,3.0,,0,5955.9
release_3,noc_cluster,cts,4.4,0.0,2.1,,,2710.4
release_3,noc_cluster,global_route,14.4,0.0,6.3,0,,2748.1
branch_route,noc_cluster,global_route,20.0,0.0,15.0,0,,2576.9
release_4,noc_cluster,global_route,14.4,0.0,6.2,0,,2761.2
release_4,noc_cluster,route,,,,,30,
release_5,noc_tile,global_route,3.8,0.0,2.0,,,5955.9
release_5,noc_tile,route,,,,,0,
release_5_signoff,noc_tile,signoff,5.2,0.0,3.0,,0,5955.9
release_5,noc_cluster,cts,4.4,0.0,2.1,,,2710.4
release_5,noc_cluster,global_route,14.4,0.0,6.2,0,,2761.2
release_5,noc_cluster,route,,,,,0,
release_5,noc_cluster,eco,10.0,0.0,5.1,,0,2762.3
release_5_signoff,noc_cluster,signoff,10.1,0.0,5.2,,0,2762.3
release_5,noc_cluster,abstract_trial,,,,,0,
release_6,noc_cluster,signoff,10.1,0.0,5.2,,0,2762.3
release_7,noc_tile,signoff,5.2,0.0,3.0,,0,5955.9
release_7,noc_cluster,global_route,15.4,0.0,6.2,0,,
release_8,noc_tile,signoff,5.2,0.0,3.0,,0,5955.9
release_8,noc_cluster,global_route,15.4,0.0,6.2,0,,
release_8,noc_cluster,eco,9.4,0.0,5.0,,0,2764.4
release_8,noc_cluster,signoff,10.1,0.0,5.2,,0,2764.4
release_8,noc_cluster,abstract_trial,,,,,0,
