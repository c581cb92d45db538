name,figure,value
viq_cluster,bench_cross_tile_wakeup_cycles,3
viq_cluster,bench_dispatch_to_issue_cycles,5
viq_cluster,bench_group_drain_cycles,8
viq_cluster,bench_sustained_segments_per_cycle,8
viq_cluster,bench_virus_end_ns,13273
viq_cluster,bench_virus_start_ns,773
viq_cluster,bench_wakeup_select_cycles,1
viq_cluster,cell_area_um2,4111.53
viq_cluster,core_area_um2,88687
viq_cluster,die_area_um2,89604
viq_cluster,excepted_endpoints,975
viq_cluster,exceptions,16
viq_cluster,hold_slack_ns,0.00546
viq_cluster,max_delays_ns,6.5
viq_cluster,period_ns,1.25
viq_cluster,power_mw,34.6246
viq_cluster,setup_slack_ns,0.072504
viq_cluster,synth_cells,19404
viq_cluster,timed_endpoints,28444
viq_cluster,wire_length_um,642877
viq_cluster_1ghz,bench_cross_tile_wakeup_cycles,3
viq_cluster_1ghz,bench_dispatch_to_issue_cycles,5
viq_cluster_1ghz,bench_group_drain_cycles,8
viq_cluster_1ghz,bench_reset_ring_read_cycles,2
viq_cluster_1ghz,bench_scan_quiet_core_cycles,800
viq_cluster_1ghz,bench_scan_quiet_ring_cycles,80
viq_cluster_1ghz,bench_sustained_segments_per_cycle,8
viq_cluster_1ghz,bench_virus_end_ns,10674
viq_cluster_1ghz,bench_virus_start_ns,674
viq_cluster_1ghz,bench_wakeup_select_cycles,1
viq_cluster_1ghz,cell_area_um2,4133.36
viq_cluster_1ghz,core_area_um2,88687
viq_cluster_1ghz,die_area_um2,89604
viq_cluster_1ghz,excepted_endpoints,970
viq_cluster_1ghz,exceptions,16
viq_cluster_1ghz,hold_slack_ns,0.006623
viq_cluster_1ghz,max_delays_ns,6
viq_cluster_1ghz,period_ns,1
viq_cluster_1ghz,power_mw,43.8141
viq_cluster_1ghz,setup_slack_ns,0.019494
viq_cluster_1ghz,synth_cells,19457
viq_cluster_1ghz,timed_endpoints,28444
viq_cluster_1ghz,wire_length_um,639318
viq_cluster_low_leakage,bench_cross_tile_wakeup_cycles,3
viq_cluster_low_leakage,bench_dispatch_to_issue_cycles,5
viq_cluster_low_leakage,bench_group_drain_cycles,8
viq_cluster_low_leakage,bench_reset_ring_read_cycles,2
viq_cluster_low_leakage,bench_scan_quiet_core_cycles,800
viq_cluster_low_leakage,bench_scan_quiet_ring_cycles,100
viq_cluster_low_leakage,bench_sustained_segments_per_cycle,8
viq_cluster_low_leakage,bench_virus_end_ns,13273
viq_cluster_low_leakage,bench_virus_start_ns,773
viq_cluster_low_leakage,bench_wakeup_select_cycles,1
viq_cluster_low_leakage,cell_area_um2,4111.53
viq_cluster_low_leakage,core_area_um2,88687
viq_cluster_low_leakage,die_area_um2,89604
viq_cluster_low_leakage,excepted_endpoints,970
viq_cluster_low_leakage,exceptions,16
viq_cluster_low_leakage,hold_slack_ns,0.007221
viq_cluster_low_leakage,max_delays_ns,6.5
viq_cluster_low_leakage,period_ns,1.25
viq_cluster_low_leakage,power_mw,33.2355
viq_cluster_low_leakage,setup_slack_ns,0.062898
viq_cluster_low_leakage,synth_cells,19315
viq_cluster_low_leakage,timed_endpoints,28444
viq_cluster_low_leakage,wire_length_um,642910
viq_cluster_scan_quiet,bench_cross_tile_wakeup_cycles,3
viq_cluster_scan_quiet,bench_dispatch_to_issue_cycles,5
viq_cluster_scan_quiet,bench_group_drain_cycles,8
viq_cluster_scan_quiet,bench_reset_ring_read_cycles,2
viq_cluster_scan_quiet,bench_scan_quiet_core_cycles,800
viq_cluster_scan_quiet,bench_scan_quiet_ring_cycles,100
viq_cluster_scan_quiet,bench_sustained_segments_per_cycle,8
viq_cluster_scan_quiet,bench_virus_end_ns,13273
viq_cluster_scan_quiet,bench_virus_start_ns,773
viq_cluster_scan_quiet,bench_wakeup_select_cycles,1
viq_cluster_scan_quiet,cell_area_um2,4111.53
viq_cluster_scan_quiet,core_area_um2,88687
viq_cluster_scan_quiet,die_area_um2,89604
viq_cluster_scan_quiet,excepted_endpoints,970
viq_cluster_scan_quiet,exceptions,16
viq_cluster_scan_quiet,hold_slack_ns,0.00545
viq_cluster_scan_quiet,max_delays_ns,6.5
viq_cluster_scan_quiet,period_ns,1.25
viq_cluster_scan_quiet,power_mw,34.6257
viq_cluster_scan_quiet,setup_slack_ns,0.072457
viq_cluster_scan_quiet,synth_cells,19315
viq_cluster_scan_quiet,timed_endpoints,28444
viq_cluster_scan_quiet,wire_length_um,642910
viq_tile,bench_cross_tile_wakeup_cycles,3
viq_tile,bench_dispatch_to_issue_cycles,5
viq_tile,bench_group_drain_cycles,8
viq_tile,bench_sustained_segments_per_cycle,8
viq_tile,bench_virus_end_ns,13273
viq_tile,bench_virus_start_ns,773
viq_tile,bench_wakeup_select_cycles,1
viq_tile,cell_area_um2,3676.35
viq_tile,core_area_um2,7078.18
viq_tile,die_area_um2,7261.07
viq_tile,excepted_endpoints,0
viq_tile,exceptions,2
viq_tile,hold_slack_ns,0.005654
viq_tile,period_ns,1.25
viq_tile,power_mw,3.59631
viq_tile,setup_slack_ns,0.110584
viq_tile,synth_cells,22087
viq_tile,timed_endpoints,13444
viq_tile,wire_length_um,201930
viq_tile_1ghz,bench_cross_tile_wakeup_cycles,3
viq_tile_1ghz,bench_dispatch_to_issue_cycles,5
viq_tile_1ghz,bench_group_drain_cycles,8
viq_tile_1ghz,bench_reset_ring_read_cycles,2
viq_tile_1ghz,bench_scan_quiet_core_cycles,800
viq_tile_1ghz,bench_scan_quiet_ring_cycles,80
viq_tile_1ghz,bench_sustained_segments_per_cycle,8
viq_tile_1ghz,bench_virus_end_ns,10674
viq_tile_1ghz,bench_virus_start_ns,674
viq_tile_1ghz,bench_wakeup_select_cycles,1
viq_tile_1ghz,cell_area_um2,3658.6
viq_tile_1ghz,core_area_um2,7078.18
viq_tile_1ghz,die_area_um2,7261.07
viq_tile_1ghz,excepted_endpoints,0
viq_tile_1ghz,exceptions,2
viq_tile_1ghz,hold_slack_ns,0.006029
viq_tile_1ghz,period_ns,1
viq_tile_1ghz,power_mw,4.56532
viq_tile_1ghz,setup_slack_ns,0.024302
viq_tile_1ghz,synth_cells,22280
viq_tile_1ghz,timed_endpoints,13443
viq_tile_1ghz,wire_length_um,214433
viq_tile_low_leakage,bench_cross_tile_wakeup_cycles,3
viq_tile_low_leakage,bench_dispatch_to_issue_cycles,5
viq_tile_low_leakage,bench_group_drain_cycles,8
viq_tile_low_leakage,bench_reset_ring_read_cycles,2
viq_tile_low_leakage,bench_scan_quiet_core_cycles,800
viq_tile_low_leakage,bench_scan_quiet_ring_cycles,100
viq_tile_low_leakage,bench_sustained_segments_per_cycle,8
viq_tile_low_leakage,bench_virus_end_ns,13273
viq_tile_low_leakage,bench_virus_start_ns,773
viq_tile_low_leakage,bench_wakeup_select_cycles,1
viq_tile_low_leakage,cell_area_um2,3676.35
viq_tile_low_leakage,core_area_um2,7078.18
viq_tile_low_leakage,die_area_um2,7261.07
viq_tile_low_leakage,excepted_endpoints,0
viq_tile_low_leakage,exceptions,2
viq_tile_low_leakage,hold_slack_ns,0.00571
viq_tile_low_leakage,period_ns,1.25
viq_tile_low_leakage,power_mw,3.44163
viq_tile_low_leakage,setup_slack_ns,0.063063
viq_tile_low_leakage,synth_cells,22085
viq_tile_low_leakage,timed_endpoints,13443
viq_tile_low_leakage,wire_length_um,201932
viq_tile_scan_quiet,bench_cross_tile_wakeup_cycles,3
viq_tile_scan_quiet,bench_dispatch_to_issue_cycles,5
viq_tile_scan_quiet,bench_group_drain_cycles,8
viq_tile_scan_quiet,bench_reset_ring_read_cycles,2
viq_tile_scan_quiet,bench_scan_quiet_core_cycles,800
viq_tile_scan_quiet,bench_scan_quiet_ring_cycles,100
viq_tile_scan_quiet,bench_sustained_segments_per_cycle,8
viq_tile_scan_quiet,bench_virus_end_ns,13273
viq_tile_scan_quiet,bench_virus_start_ns,773
viq_tile_scan_quiet,bench_wakeup_select_cycles,1
viq_tile_scan_quiet,cell_area_um2,3676.35
viq_tile_scan_quiet,core_area_um2,7078.18
viq_tile_scan_quiet,die_area_um2,7261.07
viq_tile_scan_quiet,excepted_endpoints,0
viq_tile_scan_quiet,exceptions,2
viq_tile_scan_quiet,hold_slack_ns,0.005654
viq_tile_scan_quiet,period_ns,1.25
viq_tile_scan_quiet,power_mw,3.59631
viq_tile_scan_quiet,setup_slack_ns,0.110584
viq_tile_scan_quiet,synth_cells,22085
viq_tile_scan_quiet,timed_endpoints,13443
viq_tile_scan_quiet,wire_length_um,201932
