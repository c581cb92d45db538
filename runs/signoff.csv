name,figure,value
viq_cluster,bench_cross_tile_wakeup_cycles,3
viq_cluster,bench_dispatch_to_issue_cycles,5
viq_cluster,bench_group_drain_cycles,8
viq_cluster,bench_sustained_segments_per_cycle,8
viq_cluster,bench_virus_end_ns,13273
viq_cluster,bench_virus_start_ns,773
viq_cluster,bench_wakeup_select_cycles,1
viq_cluster,cell_area_um2,4145.84
viq_cluster,core_area_um2,88687
viq_cluster,die_area_um2,89604
viq_cluster,excepted_endpoints,1210
viq_cluster,exceptions,16
viq_cluster,hold_slack_ns,0.005219
viq_cluster,max_delays_ns,6.5
viq_cluster,period_ns,1.25
viq_cluster,power_mw,34.6257
viq_cluster,setup_slack_ns,0.055327
viq_cluster,synth_cells,19423
viq_cluster,timed_endpoints,28462
viq_cluster,wire_length_um,626932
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
viq_tile,synth_cells,22085
viq_tile,timed_endpoints,13443
viq_tile,wire_length_um,201932
