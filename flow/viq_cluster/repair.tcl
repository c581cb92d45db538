# Cluster repair stage: hold and limits on the extracted wires

source flow/viq_cluster/setup.tcl
source flow/lib/report.tcl
read_stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Slews are repaired to 310 ps, 10 ps under the kit's limit. Sign-off's
# extraction read 320.7 ps at rebuffer6664/A in a 1.0 GHz top where this stage
# read it under 320.
set_max_transition 310 [current_design]

# Layers and cells of the routing stage
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

# A step extracts the wires it judges, makes its change and reports it, and
# leaves the database routed, filled and connected for the next step.

# Hold and limits on extracted wires
# A round aims 3 ps clear of the limit. Registers behind input ports keep
# 5 ps more, by a larger hold uncertainty at their clock pins in this step
# only. Their launch counts from a reference register that sign-off picks per
# mode and corner. Shift mode read these ends 2.7 ps worse than the functional
# session, and flat timing at FF up to 3.9 ps worse.
set port_ends [get_fanout -from [all_inputs -no_clocks] -endpoints_only]
set port_registers [get_cells -of_objects $port_ends]
set_clock_uncertainty -hold 13 [get_pins -of_objects $port_registers -filter "name == CLK"]

# Flat timing reads some port ends worse again. At SS it counts the ports from
# the mean clock arrival over the registers of both levels, about 20 ps before
# the top registers' own, and at FF it reads a path from a port to a register
# inside a tile about 10 ps worse than the tile's timing model does. In this
# step those ports take 10 ps less minimum input delay: every port that
# reaches a tile pin, and every core_clk port whose ends the layout reads under
# 25 ps of hold at SS, on the wires as routed.
extract_routed $::level.ports
set core_outside [at_mean_arrival core_clk]
set tile_inputs [get_pins -of_objects [get_cells u_tile*] -filter "direction == input"]
set early_ports {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  dict set data_inputs [get_full_name $port] 1
}
foreach start [get_fanin -to $tile_inputs -startpoints_only] {
  if {[dict exists $data_inputs [get_full_name $start]]} {
    lappend early_ports [get_full_name $start]
  }
}
foreach path [find_timing_paths -path_delay min -scenes slow -from [all_inputs -no_clocks] \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  if {[get_property $path slack] >= 25.0} {
    break
  }
  if {[get_full_name [get_property $path endpoint_clock]] eq "core_clk"} {
    lappend early_ports [get_full_name [get_property $path startpoint]]
  }
}
set early_ports [get_ports [lsort -unique $early_ports]]
puts "ports held 10 ps early for hold: [llength $early_ports]"
set_input_delay {*}$core_outside -min -10 $early_ports

repair_routed 0.0 3 $fill_cells

# Limits left after the last round
# The rounds stop at the third whatever it leaves. In the 1.0 GHz top of
# commit b8e68b7 the third round still read 327.7 ps at rebuffer4250/A behind
# a driver that the second round had upsized, and sign-off failed it, so the
# rounds run once more while a slew or capacitance limit is broken.
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_routed 0.0 3 $fill_cells
}
set_input_delay {*}$core_outside -min 0 $early_ports
set_clock_uncertainty -hold 8 [get_pins -of_objects $port_registers -filter "name == CLK"]
report_stage repair_hold

# Routed checks and report
check_placement
report_stage repair
write_stage
