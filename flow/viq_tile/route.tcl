# Tile routing: global route, repair on its wires, detailed route

source flow/viq_tile/setup.tcl
set ::clock_tree_built 1
read_stage

# Global route
# M2 carries a rail in every row and most of the pin access, so it gets the
# largest cut. M5 loses about a fifth of its tracks to the straps.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.3
set_global_routing_layer_adjustment M6 0.2
global_route -congestion_report_file $::env(STAGE_OUT)/congestion.rpt

# Repair on global route wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set moves [expr {$::env(ROUTE_SETUP_MOVES) eq "" ? {} : [list -sequence $::env(ROUTE_SETUP_MOVES)]}]
repair_timing -setup {*}$moves
repair_hold 6
detailed_placement
global_route -end_incremental
check_placement

# Detailed route
detailed_route -output_drc $::env(STAGE_OUT)/route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

report_stage route
write_stage
