name,figure,value
noc_cluster,bench_ahb_access_fclk_cycles,10
noc_cluster,bench_ahb_shortest_access_fclk_cycles,9
noc_cluster,bench_aligned_one_tile_latency_cycles,4
noc_cluster,bench_aligned_shortfall_flits,0
noc_cluster,bench_core_pulse_ready_fclk_cycles,27
noc_cluster,bench_core_release_ready_cycles,6
noc_cluster,bench_core_reset_ahb_errors,8
noc_cluster,bench_core_reset_output_cycles,3
noc_cluster,bench_core_reset_read_okay,2
noc_cluster,bench_frame_start_pulses,4
noc_cluster,bench_guarantee_shortfall_flits,0
noc_cluster,bench_held_core_reset_error_fclk_edges,8
noc_cluster,bench_paced_tokens_per_kcycle,250
noc_cluster,bench_partner_drop_lost_flits,1
noc_cluster,bench_peak_end_ns,14395.9
noc_cluster,bench_peak_start_ns,11836.9
noc_cluster,bench_stream_flits_per_kcycle,714
noc_cluster,bench_tile_flits_per_kcycle,4000
noc_cluster,cell_area_um2,2764.41
noc_cluster,core_area_um2,116997
noc_cluster,die_area_um2,117022
noc_cluster,excepted_endpoints,714
noc_cluster,exceptions,20
noc_cluster,hold_slack_ns,0.005193
noc_cluster,max_delays_ns,0.833
noc_cluster,period_ns,0.833
noc_cluster,power_mw,176.628
noc_cluster,setup_slack_ns,0.010133
noc_cluster,synth_cells,9019
noc_cluster,timed_endpoints,30011
noc_cluster,wire_length_um,245371
noc_tile,bench_aligned_be_hop_cycles,3
noc_tile,bench_aligned_be_quiet_flits,16
noc_tile,bench_aligned_east_to_north_flits_per_frame,2
noc_tile,bench_aligned_east_to_west_flits_per_frame,4
noc_tile,bench_aligned_gt_hop_cycles,3
noc_tile,bench_aligned_north_to_east_flits_per_frame,4
noc_tile,bench_aligned_north_to_south_flits_per_frame,8
noc_tile,bench_aligned_south_to_north_flits_per_frame,8
noc_tile,bench_aligned_south_to_west_flits_per_frame,2
noc_tile,bench_aligned_west_to_east_flits_per_frame,8
noc_tile,bench_aligned_west_to_south_flits_per_frame,2
noc_tile,bench_config_registers_checked,1503
noc_tile,bench_frame_start_slot_checks,8
noc_tile,bench_guarantee_shortfall_flits,0
noc_tile,bench_link_errors_dropped_flits,14
noc_tile,bench_pacing_all_connection0_flits,15
noc_tile,bench_pacing_all_connection10_flits,65
noc_tile,bench_pacing_all_connection11_flits,70
noc_tile,bench_pacing_all_connection12_flits,75
noc_tile,bench_pacing_all_connection13_flits,80
noc_tile,bench_pacing_all_connection14_flits,85
noc_tile,bench_pacing_all_connection15_flits,90
noc_tile,bench_pacing_all_connection1_flits,20
noc_tile,bench_pacing_all_connection2_flits,25
noc_tile,bench_pacing_all_connection3_flits,30
noc_tile,bench_pacing_all_connection4_flits,35
noc_tile,bench_pacing_all_connection5_flits,40
noc_tile,bench_pacing_all_connection6_flits,45
noc_tile,bench_pacing_all_connection7_flits,50
noc_tile,bench_pacing_all_connection8_flits,55
noc_tile,bench_pacing_all_connection9_flits,60
noc_tile,bench_pacing_all_total_flits,840
noc_tile,bench_pacing_all_unpaced_flits,0
noc_tile,bench_pacing_base_connection1_flits,80
noc_tile,bench_pacing_base_connection6_flits,40
noc_tile,bench_pacing_base_total_flits,640
noc_tile,bench_pacing_base_unpaced_flits,520
noc_tile,bench_pacing_dropped_flits,4
noc_tile,bench_pacing_faster_connection1_flits,120
noc_tile,bench_pacing_faster_connection6_flits,40
noc_tile,bench_pacing_faster_total_flits,640
noc_tile,bench_pacing_faster_unpaced_flits,480
noc_tile,bench_pacing_stopped_connection1_flits,120
noc_tile,bench_pacing_stopped_connection6_flits,0
noc_tile,bench_pacing_stopped_total_flits,640
noc_tile,bench_pacing_stopped_unpaced_flits,520
noc_tile,bench_partner_reset_idle_credits,5
noc_tile,bench_reclaim_east_grants,37
noc_tile,bench_reclaim_east_order_0,2.41421e+06
noc_tile,bench_reclaim_east_order_1,4.12412e+06
noc_tile,bench_reclaim_east_order_2,4.12412e+06
noc_tile,bench_reclaim_east_order_3,1.24441e+06
noc_tile,bench_reclaim_east_order_4,1.13232e+06
noc_tile,bench_reclaim_east_order_5,31
noc_tile,bench_reclaim_east_share0_north_flits,60
noc_tile,bench_reclaim_east_share0_south_flits,6
noc_tile,bench_reclaim_east_share0_west_flits,126
noc_tile,bench_reclaim_east_share1_north_flits,126
noc_tile,bench_reclaim_east_share1_south_flits,60
noc_tile,bench_reclaim_east_share1_west_flits,6
noc_tile,bench_reclaim_east_share2_north_flits,6
noc_tile,bench_reclaim_east_share2_south_flits,126
noc_tile,bench_reclaim_east_share2_west_flits,60
noc_tile,bench_reclaim_north_grants,37
noc_tile,bench_reclaim_north_order_0,3.24234e+06
noc_tile,bench_reclaim_north_order_1,2.43243e+06
noc_tile,bench_reclaim_north_order_2,2.34234e+06
noc_tile,bench_reclaim_north_order_3,3.42224e+06
noc_tile,bench_reclaim_north_order_4,4.41313e+06
noc_tile,bench_reclaim_north_order_5,14
noc_tile,bench_reclaim_north_share0_east_flits,6
noc_tile,bench_reclaim_north_share0_south_flits,126
noc_tile,bench_reclaim_north_share0_west_flits,60
noc_tile,bench_reclaim_north_share1_east_flits,60
noc_tile,bench_reclaim_north_share1_south_flits,6
noc_tile,bench_reclaim_north_share1_west_flits,126
noc_tile,bench_reclaim_north_share2_east_flits,126
noc_tile,bench_reclaim_north_share2_south_flits,60
noc_tile,bench_reclaim_north_share2_west_flits,6
noc_tile,bench_reclaim_south_grants,37
noc_tile,bench_reclaim_south_midframe_frame2_east_flits,10
noc_tile,bench_reclaim_south_midframe_frame2_north_flits,21
noc_tile,bench_reclaim_south_midframe_frame2_west_flits,1
noc_tile,bench_reclaim_south_midframe_frame3_east_flits,15
noc_tile,bench_reclaim_south_midframe_frame3_north_flits,8
noc_tile,bench_reclaim_south_midframe_frame3_west_flits,9
noc_tile,bench_reclaim_south_midframe_frame4_east_flits,15
noc_tile,bench_reclaim_south_midframe_frame4_north_flits,9
noc_tile,bench_reclaim_south_midframe_frame4_west_flits,8
noc_tile,bench_reclaim_south_midframe_frame5_east_flits,10
noc_tile,bench_reclaim_south_midframe_frame5_north_flits,1
noc_tile,bench_reclaim_south_midframe_frame5_west_flits,21
noc_tile,bench_reclaim_south_midframe_frame6_east_flits,5
noc_tile,bench_reclaim_south_midframe_frame6_north_flits,5
noc_tile,bench_reclaim_south_midframe_frame6_west_flits,22
noc_tile,bench_reclaim_south_order_0,4.13143e+06
noc_tile,bench_reclaim_south_order_1,1.34134e+06
noc_tile,bench_reclaim_south_order_2,1.34134e+06
noc_tile,bench_reclaim_south_order_3,3.41113e+06
noc_tile,bench_reclaim_south_order_4,3.32424e+06
noc_tile,bench_reclaim_south_order_5,23
noc_tile,bench_reclaim_south_share0_east_flits,60
noc_tile,bench_reclaim_south_share0_north_flits,126
noc_tile,bench_reclaim_south_share0_west_flits,6
noc_tile,bench_reclaim_south_share1_east_flits,126
noc_tile,bench_reclaim_south_share1_north_flits,6
noc_tile,bench_reclaim_south_share1_west_flits,60
noc_tile,bench_reclaim_south_share2_east_flits,6
noc_tile,bench_reclaim_south_share2_north_flits,60
noc_tile,bench_reclaim_south_share2_west_flits,126
noc_tile,bench_reclaim_west_grants,37
noc_tile,bench_reclaim_west_order_0,1.32312e+06
noc_tile,bench_reclaim_west_order_1,3.21321e+06
noc_tile,bench_reclaim_west_order_2,3.12312e+06
noc_tile,bench_reclaim_west_order_3,1.23332e+06
noc_tile,bench_reclaim_west_order_4,2.24141e+06
noc_tile,bench_reclaim_west_order_5,42
noc_tile,bench_reclaim_west_share0_east_flits,126
noc_tile,bench_reclaim_west_share0_north_flits,6
noc_tile,bench_reclaim_west_share0_south_flits,60
noc_tile,bench_reclaim_west_share1_east_flits,6
noc_tile,bench_reclaim_west_share1_north_flits,60
noc_tile,bench_reclaim_west_share1_south_flits,126
noc_tile,bench_reclaim_west_share2_east_flits,60
noc_tile,bench_reclaim_west_share2_north_flits,126
noc_tile,bench_reclaim_west_share2_south_flits,6
noc_tile,bench_refused_flits_dropped,10
noc_tile,bench_streaming_in_loop5_depth5_per_kcycle,1000
noc_tile,bench_streaming_in_loop7_depth5_per_kcycle,714
noc_tile,bench_streaming_out_loop5_depth1_per_kcycle,200
noc_tile,bench_streaming_out_loop5_depth2_per_kcycle,400
noc_tile,bench_streaming_out_loop5_depth3_per_kcycle,600
noc_tile,bench_streaming_out_loop5_depth4_per_kcycle,800
noc_tile,bench_streaming_out_loop5_depth5_per_kcycle,1000
noc_tile,bench_streaming_out_loop7_depth1_per_kcycle,142
noc_tile,bench_streaming_out_loop7_depth2_per_kcycle,285
noc_tile,bench_streaming_out_loop7_depth3_per_kcycle,428
noc_tile,bench_streaming_out_loop7_depth4_per_kcycle,571
noc_tile,bench_streaming_out_loop7_depth5_per_kcycle,714
noc_tile,bench_tile_flits_per_kcycle,4000
noc_tile,bench_window_broken_east_owned_slots,23
noc_tile,bench_window_broken_shortfall_flits,20
noc_tile,bench_window_broken_south_owned_slots,32
noc_tile,bench_window_legal_east_owned_slots,22
noc_tile,bench_window_legal_shortfall_flits,0
noc_tile,bench_window_legal_south_owned_slots,32
noc_tile,bench_workload_gt_hop_cycles,3
noc_tile,cell_area_um2,5947.56
noc_tile,core_area_um2,10142.5
noc_tile,die_area_um2,10361.2
noc_tile,excepted_endpoints,0
noc_tile,exceptions,2
noc_tile,hold_slack_ns,7e-06
noc_tile,period_ns,0.833
noc_tile,power_mw,19.5326
noc_tile,setup_slack_ns,0.002515
noc_tile,synth_cells,29621
noc_tile,timed_endpoints,36000
noc_tile,wire_length_um,233044
