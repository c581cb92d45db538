# Cluster ECO stage: every change to the routed database, one step after another

source flow/viq_cluster/setup.tcl
source flow/lib/report.tcl
read_stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Layers and cells of the routing stage
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

# A step extracts the wires it judges, makes its change and reports it, and
# leaves the database routed, filled and connected for the next step.

# Hold and limits on extracted wires
# A round aims 3 ps clear of the limit. Registers behind input ports keep
# 3 ps more, by a larger hold uncertainty at their clock pins in this step
# only. Their launch counts from a reference register that sign-off picks per
# mode and corner, and shift mode read these ends 2.7 ps worse than the
# functional session.
set port_ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only]
set port_registers [get_cells -of_objects $port_ends]
set_clock_uncertainty -hold 11 [get_pins -of_objects $port_registers -filter "name == CLK"]
repair_routed 0.0 3 $fill_cells
set_clock_uncertainty -hold 8 [get_pins -of_objects $port_registers -filter "name == CLK"]
report_stage eco_hold

# Routed checks and report
report_stage eco
write_stage
