name,figure,value
bsar_ingress,bench_bist_cycles,2989
bsar_ingress,bench_bist_macros_named,25
bsar_ingress,bench_dry_run_idle_in_packet,0
bsar_ingress,bench_egress_gbps,400.08
bsar_ingress,bench_egress_random_gbps,397.97
bsar_ingress,bench_grant_move_idle_in_packet,0
bsar_ingress,bench_grant_move_packet_blocks,68408
bsar_ingress,bench_grant_move_paired_blocks,13265
bsar_ingress,bench_map_load_cell_rate,1
bsar_ingress,bench_map_write_cycles_idle,77
bsar_ingress,bench_map_write_cycles_loaded,143
bsar_ingress,bench_single_client_gbps,100.02
bsar_ingress,bench_terminate_phase_cases_missing,0
bsar_ingress,cell_area_um2,2437.78
bsar_ingress,core_area_um2,8836.35
bsar_ingress,die_area_um2,8836.35
bsar_ingress,excepted_endpoints,0
bsar_ingress,exceptions,8
bsar_ingress,hold_slack_ns,0.013739
bsar_ingress,period_ns,0.941
bsar_ingress,power_mw,67.9311
bsar_ingress,setup_slack_ns,0.091034
bsar_ingress,synth_cells,10867
bsar_ingress,timed_endpoints,30259
bsar_ingress,wire_length_um,173302
bsar_ingress_eco,bench_bist_cycles,2989
bsar_ingress_eco,bench_bist_macros_named,25
bsar_ingress_eco,bench_egress_gbps,400.08
bsar_ingress_eco,bench_egress_random_gbps,397.92
bsar_ingress_eco,bench_grant_move_idle_in_packet,0
bsar_ingress_eco,bench_grant_move_packet_blocks,50645
bsar_ingress_eco,bench_grant_move_paired_blocks,8781
bsar_ingress_eco,bench_map_load_cell_rate,1
bsar_ingress_eco,bench_map_write_cycles_idle,77
bsar_ingress_eco,bench_map_write_cycles_loaded,143
bsar_ingress_eco,bench_single_client_gbps,100.02
bsar_ingress_eco,bench_terminate_phase_cases_missing,0
bsar_ingress_eco,cell_area_um2,2411.47
bsar_ingress_eco,core_area_um2,8836.35
bsar_ingress_eco,die_area_um2,8836.35
bsar_ingress_eco,excepted_endpoints,0
bsar_ingress_eco,exceptions,8
bsar_ingress_eco,hold_slack_ns,0.015721
bsar_ingress_eco,period_ns,0.941
bsar_ingress_eco,power_mw,67.8618
bsar_ingress_eco,setup_slack_ns,0.122639
bsar_ingress_eco,synth_cells,10867
bsar_ingress_eco,timed_endpoints,30259
bsar_ingress_eco,wire_length_um,173016
bsar_ingress_spare,bench_bist_cycles,2989
bsar_ingress_spare,bench_bist_macros_named,25
bsar_ingress_spare,bench_egress_gbps,400.08
bsar_ingress_spare,bench_egress_random_gbps,397.92
bsar_ingress_spare,bench_grant_move_idle_in_packet,0
bsar_ingress_spare,bench_grant_move_packet_blocks,50645
bsar_ingress_spare,bench_grant_move_paired_blocks,8781
bsar_ingress_spare,bench_map_load_cell_rate,1
bsar_ingress_spare,bench_map_write_cycles_idle,77
bsar_ingress_spare,bench_map_write_cycles_loaded,143
bsar_ingress_spare,bench_single_client_gbps,100.02
bsar_ingress_spare,bench_terminate_phase_cases_missing,0
bsar_ingress_spare,cell_area_um2,2449.09
bsar_ingress_spare,core_area_um2,8836.35
bsar_ingress_spare,die_area_um2,8836.35
bsar_ingress_spare,excepted_endpoints,0
bsar_ingress_spare,exceptions,8
bsar_ingress_spare,hold_slack_ns,0.015721
bsar_ingress_spare,period_ns,0.941
bsar_ingress_spare,power_mw,67.8624
bsar_ingress_spare,setup_slack_ns,0.122599
bsar_ingress_spare,synth_cells,10867
bsar_ingress_spare,timed_endpoints,30259
bsar_ingress_spare,wire_length_um,173269
bsar_slice,bench_bist_cycles,2989
bsar_slice,bench_bist_macros_named,25
bsar_slice,bench_dry_run_idle_in_packet,0
bsar_slice,bench_egress_gbps,400.08
bsar_slice,bench_egress_random_gbps,397.97
bsar_slice,bench_grant_move_idle_in_packet,0
bsar_slice,bench_grant_move_packet_blocks,68408
bsar_slice,bench_grant_move_paired_blocks,13265
bsar_slice,bench_map_load_cell_rate,1
bsar_slice,bench_map_write_cycles_idle,77
bsar_slice,bench_map_write_cycles_loaded,143
bsar_slice,bench_single_client_gbps,100.02
bsar_slice,bench_terminate_phase_cases_missing,0
bsar_slice,cell_area_um2,6981.22
bsar_slice,core_area_um2,23095.4
bsar_slice,die_area_um2,23095.4
bsar_slice,excepted_endpoints,24
bsar_slice,exceptions,14
bsar_slice,hold_slack_ns,0.009465
bsar_slice,max_delays_ns,21.882
bsar_slice,period_ns,0.941
bsar_slice,power_mw,35.9994
bsar_slice,setup_slack_ns,0.041363
bsar_slice,synth_cells,29843
bsar_slice,timed_endpoints,72811
bsar_slice,wire_length_um,453984
bsar_slice_eco,bench_bist_cycles,2989
bsar_slice_eco,bench_bist_macros_named,25
bsar_slice_eco,bench_egress_gbps,400.08
bsar_slice_eco,bench_egress_random_gbps,397.92
bsar_slice_eco,bench_grant_move_idle_in_packet,0
bsar_slice_eco,bench_grant_move_packet_blocks,50645
bsar_slice_eco,bench_grant_move_paired_blocks,8781
bsar_slice_eco,bench_map_load_cell_rate,1
bsar_slice_eco,bench_map_write_cycles_idle,77
bsar_slice_eco,bench_map_write_cycles_loaded,143
bsar_slice_eco,bench_single_client_gbps,100.02
bsar_slice_eco,bench_terminate_phase_cases_missing,0
bsar_slice_eco,cell_area_um2,6871.66
bsar_slice_eco,core_area_um2,23095.4
bsar_slice_eco,die_area_um2,23095.4
bsar_slice_eco,excepted_endpoints,24
bsar_slice_eco,exceptions,14
bsar_slice_eco,hold_slack_ns,0.012914
bsar_slice_eco,max_delays_ns,21.882
bsar_slice_eco,period_ns,0.941
bsar_slice_eco,power_mw,35.7038
bsar_slice_eco,setup_slack_ns,0.029305
bsar_slice_eco,synth_cells,29595
bsar_slice_eco,timed_endpoints,72667
bsar_slice_eco,wire_length_um,430468
bsar_slice_spare,bench_bist_cycles,2989
bsar_slice_spare,bench_bist_macros_named,25
bsar_slice_spare,bench_egress_gbps,400.08
bsar_slice_spare,bench_egress_random_gbps,397.92
bsar_slice_spare,bench_grant_move_idle_in_packet,0
bsar_slice_spare,bench_grant_move_packet_blocks,50645
bsar_slice_spare,bench_grant_move_paired_blocks,8781
bsar_slice_spare,bench_map_load_cell_rate,1
bsar_slice_spare,bench_map_write_cycles_idle,77
bsar_slice_spare,bench_map_write_cycles_loaded,143
bsar_slice_spare,bench_single_client_gbps,100.02
bsar_slice_spare,bench_terminate_phase_cases_missing,0
bsar_slice_spare,cell_area_um2,6950.65
bsar_slice_spare,core_area_um2,23095.4
bsar_slice_spare,die_area_um2,23095.4
bsar_slice_spare,excepted_endpoints,24
bsar_slice_spare,exceptions,14
bsar_slice_spare,hold_slack_ns,0.012914
bsar_slice_spare,max_delays_ns,21.882
bsar_slice_spare,period_ns,0.941
bsar_slice_spare,power_mw,35.705
bsar_slice_spare,setup_slack_ns,0.029306
bsar_slice_spare,synth_cells,29595
bsar_slice_spare,timed_endpoints,72667
bsar_slice_spare,wire_length_um,431291
bsar_top,bench_bist_cycles,2989
bsar_top,bench_bist_macros_named,25
bsar_top,bench_dry_run_idle_in_packet,0
bsar_top,bench_egress_gbps,400.08
bsar_top,bench_egress_random_gbps,397.97
bsar_top,bench_grant_move_idle_in_packet,0
bsar_top,bench_grant_move_packet_blocks,68408
bsar_top,bench_grant_move_paired_blocks,13265
bsar_top,bench_map_load_cell_rate,1
bsar_top,bench_map_write_cycles_idle,77
bsar_top,bench_map_write_cycles_loaded,143
bsar_top,bench_single_client_gbps,100.02
bsar_top,bench_terminate_phase_cases_missing,0
bsar_top,cell_area_um2,1280.66
bsar_top,core_area_um2,121895
bsar_top,die_area_um2,121895
bsar_top,excepted_endpoints,682
bsar_top,exceptions,30
bsar_top,hold_slack_ns,0.010552
bsar_top,max_delays_ns,12.823
bsar_top,period_ns,0.941
bsar_top,power_mw,216.513
bsar_top,setup_slack_ns,0.041506
bsar_top,synth_cells,4487
bsar_top,timed_endpoints,17859
bsar_top,wire_length_um,225976
bsar_top_eco,bench_bist_cycles,2989
bsar_top_eco,bench_bist_macros_named,25
bsar_top_eco,bench_egress_gbps,400.08
bsar_top_eco,bench_egress_random_gbps,397.92
bsar_top_eco,bench_grant_move_idle_in_packet,0
bsar_top_eco,bench_grant_move_packet_blocks,50645
bsar_top_eco,bench_grant_move_paired_blocks,8781
bsar_top_eco,bench_map_load_cell_rate,1
bsar_top_eco,bench_map_write_cycles_idle,77
bsar_top_eco,bench_map_write_cycles_loaded,143
bsar_top_eco,bench_single_client_gbps,100.02
bsar_top_eco,bench_terminate_phase_cases_missing,0
bsar_top_eco,cell_area_um2,1295.46
bsar_top_eco,core_area_um2,121895
bsar_top_eco,die_area_um2,121895
bsar_top_eco,excepted_endpoints,682
bsar_top_eco,exceptions,30
bsar_top_eco,hold_slack_ns,0.012118
bsar_top_eco,max_delays_ns,12.823
bsar_top_eco,period_ns,0.941
bsar_top_eco,power_mw,215.171
bsar_top_eco,setup_slack_ns,0.00472
bsar_top_eco,synth_cells,4484
bsar_top_eco,timed_endpoints,17859
bsar_top_eco,wire_length_um,226403
bsar_top_spare,bench_bist_cycles,2989
bsar_top_spare,bench_bist_macros_named,25
bsar_top_spare,bench_egress_gbps,400.08
bsar_top_spare,bench_egress_random_gbps,397.92
bsar_top_spare,bench_grant_move_idle_in_packet,0
bsar_top_spare,bench_grant_move_packet_blocks,50645
bsar_top_spare,bench_grant_move_paired_blocks,8781
bsar_top_spare,bench_map_load_cell_rate,1
bsar_top_spare,bench_map_write_cycles_idle,77
bsar_top_spare,bench_map_write_cycles_loaded,143
bsar_top_spare,bench_single_client_gbps,100.02
bsar_top_spare,bench_terminate_phase_cases_missing,0
bsar_top_spare,cell_area_um2,1341.86
bsar_top_spare,core_area_um2,121895
bsar_top_spare,die_area_um2,121895
bsar_top_spare,excepted_endpoints,682
bsar_top_spare,exceptions,30
bsar_top_spare,hold_slack_ns,0.012119
bsar_top_spare,max_delays_ns,12.823
bsar_top_spare,period_ns,0.941
bsar_top_spare,power_mw,215.177
bsar_top_spare,setup_slack_ns,0.004726
bsar_top_spare,synth_cells,4484
bsar_top_spare,timed_endpoints,17859
bsar_top_spare,wire_length_um,226643
