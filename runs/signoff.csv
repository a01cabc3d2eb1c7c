name,figure,value
tpf,bench_allocations_per_cycle,0.438
tpf,bench_apb_access_pclk_cycles,6
tpf,bench_bank_bytes_per_cycle,63.97
tpf,bench_burst_allocations,16
tpf,bench_burst_allocations_per_cycle,0.517
tpf,bench_burst_ready_low_cycles,21
tpf,bench_cycles,7031
tpf,bench_demand_responses,1717
tpf,bench_demands_per_cycle,0.562
tpf,bench_dr2_candidates_per_allocation,5.4
tpf,bench_dr2_steady_allocations,80
tpf,bench_fill_burst_fills_per_cycle,1
tpf,bench_fills_per_cycle,0.437
tpf,bench_hit_latency_max,5
tpf,bench_hits_per_cycle,0.562
tpf,bench_l2_issues_per_cycle,0.438
tpf,bench_predictions_per_cycle,1.35
tpf,bench_quads_per_cycle,1
tpf,bench_queue_full_blocks,72
tpf,bench_starved_fill_credit_cycles,16
tpf,bench_starved_fill_cycles,8
tpf,bench_window_end_ns,4021.6
tpf,bench_window_start_ns,1798.2
tpf,cell_area_um2,8061.27
tpf,core_area_um2,24771.1
tpf,die_area_um2,25460
tpf,excepted_endpoints,4472
tpf,exceptions,16
tpf,hold_slack_ns,0.012366
tpf,max_delays_ns,11.1111
tpf,period_ns,1.1111
tpf,power_mw,77.575
tpf,setup_slack_ns,0.049556
tpf,synth_cells,41214
tpf,timed_endpoints,48564
tpf,wire_length_um,378667
tpf_1ghz,bench_allocations_per_cycle,0.437
tpf_1ghz,bench_apb_access_pclk_cycles,6
tpf_1ghz,bench_bank_bytes_per_cycle,64.03
tpf_1ghz,bench_burst_allocations,16
tpf_1ghz,bench_burst_allocations_per_cycle,0.517
tpf_1ghz,bench_burst_ready_low_cycles,21
tpf_1ghz,bench_cycles,7441
tpf_1ghz,bench_demand_responses,1728
tpf_1ghz,bench_demands_per_cycle,0.563
tpf_1ghz,bench_dr2_candidates_per_allocation,5.4
tpf_1ghz,bench_dr2_steady_allocations,80
tpf_1ghz,bench_fill_burst_fills_per_cycle,1
tpf_1ghz,bench_fills_per_cycle,0.438
tpf_1ghz,bench_hit_latency_max,5
tpf_1ghz,bench_hits_per_cycle,0.562
tpf_1ghz,bench_l2_issues_per_cycle,0.438
tpf_1ghz,bench_predictions_per_cycle,1.357
tpf_1ghz,bench_quads_per_cycle,1
tpf_1ghz,bench_queue_full_blocks,72
tpf_1ghz,bench_starved_fill_credit_cycles,16
tpf_1ghz,bench_starved_fill_cycles,16
tpf_1ghz,bench_window_end_ns,3719.3
tpf_1ghz,bench_window_start_ns,1718.2
tpf_1ghz,cell_area_um2,8118.13
tpf_1ghz,core_area_um2,24771.1
tpf_1ghz,die_area_um2,25460
tpf_1ghz,excepted_endpoints,4472
tpf_1ghz,exceptions,16
tpf_1ghz,hold_slack_ns,0.007869
tpf_1ghz,max_delays_ns,11
tpf_1ghz,period_ns,1
tpf_1ghz,power_mw,86.8388
tpf_1ghz,setup_slack_ns,0.013211
tpf_1ghz,synth_cells,41336
tpf_1ghz,timed_endpoints,48564
tpf_1ghz,wire_length_um,376898
tpf_b0,bench_allocations_per_cycle,0.438
tpf_b0,bench_apb_access_pclk_cycles,6
tpf_b0,bench_bank_bytes_per_cycle,63.97
tpf_b0,bench_burst_allocations,16
tpf_b0,bench_burst_allocations_per_cycle,0.517
tpf_b0,bench_burst_ready_low_cycles,21
tpf_b0,bench_cycles,7031
tpf_b0,bench_demand_responses,1717
tpf_b0,bench_demands_per_cycle,0.562
tpf_b0,bench_dr2_candidates_per_allocation,5.4
tpf_b0,bench_dr2_steady_allocations,80
tpf_b0,bench_fill_burst_fills_per_cycle,1
tpf_b0,bench_fills_per_cycle,0.437
tpf_b0,bench_hit_latency_max,5
tpf_b0,bench_hits_per_cycle,0.562
tpf_b0,bench_l2_issues_per_cycle,0.438
tpf_b0,bench_predictions_per_cycle,1.35
tpf_b0,bench_quads_per_cycle,1
tpf_b0,bench_queue_full_blocks,72
tpf_b0,bench_starved_fill_credit_cycles,16
tpf_b0,bench_starved_fill_cycles,8
tpf_b0,bench_window_end_ns,4021.6
tpf_b0,bench_window_start_ns,1798.2
tpf_b0,cell_area_um2,8177.31
tpf_b0,core_area_um2,24771.1
tpf_b0,die_area_um2,25460
tpf_b0,excepted_endpoints,4472
tpf_b0,exceptions,16
tpf_b0,hold_slack_ns,0.009419
tpf_b0,max_delays_ns,11.1111
tpf_b0,period_ns,1.1111
tpf_b0,power_mw,78.4676
tpf_b0,setup_slack_ns,0.029804
tpf_b0,synth_cells,41214
tpf_b0,timed_endpoints,48666
tpf_b0,wire_length_um,373152
tpf_b1,bench_allocations_per_cycle,0.438
tpf_b1,bench_apb_access_pclk_cycles,6
tpf_b1,bench_bank_bytes_per_cycle,63.97
tpf_b1,bench_burst_allocations,16
tpf_b1,bench_burst_allocations_per_cycle,0.517
tpf_b1,bench_burst_ready_low_cycles,21
tpf_b1,bench_cycles,7031
tpf_b1,bench_demand_responses,1717
tpf_b1,bench_demands_per_cycle,0.562
tpf_b1,bench_dr2_candidates_per_allocation,5.4
tpf_b1,bench_dr2_steady_allocations,80
tpf_b1,bench_fill_burst_fills_per_cycle,1
tpf_b1,bench_fills_per_cycle,0.437
tpf_b1,bench_hit_latency_max,5
tpf_b1,bench_hits_per_cycle,0.562
tpf_b1,bench_l2_issues_per_cycle,0.438
tpf_b1,bench_predictions_per_cycle,1.35
tpf_b1,bench_quads_per_cycle,1
tpf_b1,bench_queue_full_blocks,72
tpf_b1,bench_starved_fill_credit_cycles,16
tpf_b1,bench_starved_fill_cycles,8
tpf_b1,bench_window_end_ns,4021.6
tpf_b1,bench_window_start_ns,1798.2
tpf_b1,cell_area_um2,8177.31
tpf_b1,core_area_um2,24771.1
tpf_b1,die_area_um2,25460
tpf_b1,excepted_endpoints,4480
tpf_b1,exceptions,16
tpf_b1,hold_slack_ns,0.009419
tpf_b1,max_delays_ns,11.1111
tpf_b1,period_ns,1.1111
tpf_b1,power_mw,78.47
tpf_b1,setup_slack_ns,0.029658
tpf_b1,synth_cells,41188
tpf_b1,timed_endpoints,48674
tpf_b1,wire_length_um,374936
tpf_c0,bench_allocations_per_cycle,0.438
tpf_c0,bench_apb_access_pclk_cycles,6
tpf_c0,bench_bank_bytes_per_cycle,63.97
tpf_c0,bench_burst_allocations,16
tpf_c0,bench_burst_allocations_per_cycle,0.517
tpf_c0,bench_burst_ready_low_cycles,21
tpf_c0,bench_cycles,7031
tpf_c0,bench_demand_responses,1717
tpf_c0,bench_demands_per_cycle,0.562
tpf_c0,bench_dr2_candidates_per_allocation,5.4
tpf_c0,bench_dr2_steady_allocations,80
tpf_c0,bench_fill_burst_fills_per_cycle,1
tpf_c0,bench_fills_per_cycle,0.437
tpf_c0,bench_hit_latency_max,5
tpf_c0,bench_hits_per_cycle,0.562
tpf_c0,bench_l2_issues_per_cycle,0.438
tpf_c0,bench_predictions_per_cycle,1.35
tpf_c0,bench_quads_per_cycle,1
tpf_c0,bench_queue_full_blocks,72
tpf_c0,bench_starved_fill_credit_cycles,16
tpf_c0,bench_starved_fill_cycles,8
tpf_c0,bench_window_end_ns,4021.6
tpf_c0,bench_window_start_ns,1798.2
tpf_c0,cell_area_um2,8163.14
tpf_c0,core_area_um2,20995.2
tpf_c0,die_area_um2,21629.7
tpf_c0,excepted_endpoints,4480
tpf_c0,exceptions,16
tpf_c0,hold_slack_ns,0.0078
tpf_c0,max_delays_ns,11.1111
tpf_c0,period_ns,1.1111
tpf_c0,power_mw,78.0872
tpf_c0,setup_slack_ns,0.038145
tpf_c0,synth_cells,41188
tpf_c0,timed_endpoints,48682
tpf_c0,wire_length_um,376150
tpf_d0,bench_allocations_per_cycle,0.438
tpf_d0,bench_apb_access_pclk_cycles,6
tpf_d0,bench_bank_bytes_per_cycle,63.94
tpf_d0,bench_burst_allocations,16
tpf_d0,bench_burst_allocations_per_cycle,0.517
tpf_d0,bench_burst_ready_low_cycles,21
tpf_d0,bench_cycles,7157
tpf_d0,bench_demand_responses,1787
tpf_d0,bench_demands_per_cycle,0.562
tpf_d0,bench_dr2_candidates_per_allocation,5.4
tpf_d0,bench_dr2_steady_allocations,80
tpf_d0,bench_fill_burst_fills_per_cycle,1
tpf_d0,bench_fills_per_cycle,0.437
tpf_d0,bench_hit_latency_max,5
tpf_d0,bench_hits_per_cycle,0.562
tpf_d0,bench_l2_issues_per_cycle,0.438
tpf_d0,bench_lines_held_mean,328.6
tpf_d0,bench_predictions_per_cycle,1.393
tpf_d0,bench_quads_per_cycle,1
tpf_d0,bench_queue_full_blocks,72
tpf_d0,bench_slots_live_mean,5.4
tpf_d0,bench_starved_fill_credit_cycles,16
tpf_d0,bench_starved_fill_cycles,16
tpf_d0,bench_window_end_ns,4091.7
tpf_d0,bench_window_start_ns,1868.2
tpf_d0,cell_area_um2,8826.94
tpf_d0,core_area_um2,37764.6
tpf_d0,die_area_um2,38614
tpf_d0,excepted_endpoints,4480
tpf_d0,exceptions,16
tpf_d0,hold_slack_ns,0.012315
tpf_d0,max_delays_ns,11.1111
tpf_d0,period_ns,1.1111
tpf_d0,power_mw,126.391
tpf_d0,setup_slack_ns,0.02965
tpf_d0,synth_cells,44372
tpf_d0,timed_endpoints,52150
tpf_d0,wire_length_um,537277
tpf_e0,bench_allocations_per_cycle,0.438
tpf_e0,bench_apb_access_pclk_cycles,6
tpf_e0,bench_bank_bytes_per_cycle,63.97
tpf_e0,bench_burst_allocations,16
tpf_e0,bench_burst_allocations_per_cycle,0.517
tpf_e0,bench_burst_ready_low_cycles,21
tpf_e0,bench_cycles,7031
tpf_e0,bench_demand_responses,1717
tpf_e0,bench_demands_per_cycle,0.562
tpf_e0,bench_dr2_candidates_per_allocation,5.4
tpf_e0,bench_dr2_steady_allocations,80
tpf_e0,bench_fill_burst_fills_per_cycle,1
tpf_e0,bench_fills_per_cycle,0.437
tpf_e0,bench_hit_latency_max,5
tpf_e0,bench_hits_per_cycle,0.562
tpf_e0,bench_l2_issues_per_cycle,0.438
tpf_e0,bench_predictions_per_cycle,1.35
tpf_e0,bench_quads_per_cycle,1
tpf_e0,bench_queue_full_blocks,72
tpf_e0,bench_starved_fill_credit_cycles,16
tpf_e0,bench_starved_fill_cycles,8
tpf_e0,bench_window_end_ns,4021.6
tpf_e0,bench_window_start_ns,1798.2
tpf_e0,cell_area_um2,8174
tpf_e0,core_area_um2,20995.2
tpf_e0,die_area_um2,21629.7
tpf_e0,excepted_endpoints,4528
tpf_e0,exceptions,16
tpf_e0,hold_slack_ns,0.011274
tpf_e0,max_delays_ns,11.1111
tpf_e0,period_ns,1.1111
tpf_e0,power_mw,74.8976
tpf_e0,setup_slack_ns,0.059024
tpf_e0,stdcell_power_mw,12.1006
tpf_e0,synth_cells,41412
tpf_e0,timed_endpoints,48776
tpf_e0,wire_length_um,389915
tpf_eco,bench_allocations_per_cycle,0.438
tpf_eco,bench_apb_access_pclk_cycles,6
tpf_eco,bench_bank_bytes_per_cycle,63.97
tpf_eco,bench_burst_allocations,16
tpf_eco,bench_burst_allocations_per_cycle,0.517
tpf_eco,bench_burst_ready_low_cycles,21
tpf_eco,bench_cycles,7031
tpf_eco,bench_demand_responses,1717
tpf_eco,bench_demands_per_cycle,0.562
tpf_eco,bench_dr2_candidates_per_allocation,5.4
tpf_eco,bench_dr2_steady_allocations,80
tpf_eco,bench_fill_burst_fills_per_cycle,1
tpf_eco,bench_fills_per_cycle,0.437
tpf_eco,bench_hit_latency_max,5
tpf_eco,bench_hits_per_cycle,0.562
tpf_eco,bench_l2_issues_per_cycle,0.438
tpf_eco,bench_predictions_per_cycle,1.35
tpf_eco,bench_quads_per_cycle,1
tpf_eco,bench_queue_full_blocks,72
tpf_eco,bench_starved_fill_credit_cycles,16
tpf_eco,bench_starved_fill_cycles,8
tpf_eco,bench_window_end_ns,4021.6
tpf_eco,bench_window_start_ns,1798.2
tpf_eco,cell_area_um2,8076.55
tpf_eco,core_area_um2,24771.1
tpf_eco,die_area_um2,25460
tpf_eco,excepted_endpoints,4472
tpf_eco,exceptions,16
tpf_eco,hold_slack_ns,0.010056
tpf_eco,max_delays_ns,11.1111
tpf_eco,period_ns,1.1111
tpf_eco,power_mw,77.9787
tpf_eco,setup_slack_ns,0.038165
tpf_eco,synth_cells,41214
tpf_eco,timed_endpoints,48564
tpf_eco,wire_length_um,379111
