# Cluster routing: global route with repair, then detailed route up to M7

source flow/viq_cluster/setup.tcl
source flow/lib/report.tcl
read_stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Layers
# Signals stop at M7, the only layer that crosses the tiles. Trunk nets, which
# reach no register or tile, go on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route, and repair on its wires
global_route -congestion_report_file $::env(STAGE_OUT)/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -few_cells
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
global_route -end_incremental
check_placement

# Fill, decap first, ahead of the wires, to which decap cells placed later could
# come too close
filler_placement $fill_cells
global_connect

# Detailed route
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

report_stage route
write_stage
