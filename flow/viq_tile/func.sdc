# Vector issue tile, functional mode (ps, fF)
# The speed grade's values (flow/grades/GRADE.sdc) are read first.

if {![info exists ::grade_core_period]} {
  error "the speed grade's values are not set: read flow/grades/GRADE.sdc first"
}
create_clock -name core_clk -period $::grade_core_period [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable
# scan_en is static in this mode. Its fan-out is a planned tree, timed and repaired in
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# Derates
# The hand-off views set them again themselves, ahead of writing the timing models.
if {![info exists ::hand_off_views]} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Port groups
set spine_inputs [get_ports {core_rst_n wr0_* wr1_* tag_* flush_* cfg_credits* scan_en}]
set spine_outputs [get_ports free_count*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set link_inputs [get_ports iss_credit]
set link_outputs [get_ports {iss_valid iss_payload*}]

# Drivers and loads
if {![info exists ::hand_off_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $spine_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $link_inputs
}
set_load 10 $spine_outputs
set_load 10 $scan_outputs
set_load 5 $link_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Spine registers at the inner edge
set_input_delay {*}$outside -max $::grade_tile_spine_in $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $::grade_tile_spine_out $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Scan ports, which the top carries along the spine from and to the west edge
set_input_delay {*}$outside -max $::grade_tile_scan_in $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $::grade_tile_scan_out $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Issue link through the port buffers in the outer channel
set_input_delay {*}$outside -max $::grade_tile_credit_in $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max $::grade_tile_issue_out $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
