# Vector issue cluster, scan shift mode (ps, fF)
# The speed grade's values (flow/grades/GRADE.sdc) are read first: the bounds on the resets and
# crossings keep the functional core period.

if {![info exists ::grade_core_period]} {
  error "the speed grade's values are not set: read flow/grades/GRADE.sdc first"
}
set core_period $::grade_core_period

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The chains shift with scan_en and test_mode at 1. scan_en opens every clock gate through
# its test enable, and test_mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups
set core_inputs [get_ports {disp_valid* disp_uop* ld_* flush_* wb_* iss_credit* scan_en test_mode}]
set core_outputs [get_ports {disp_ready* iss_valid* iss_payload*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[36]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[36]}]
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port at 40% of the shift period, chain 36 on ring_clk
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# The resets stay asynchronous, and test_mode routes them around their synchronizers. We
# keep the functional bound of one core period and drop hold, since the tester holds them
# inactive while the chains shift.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Hold does not apply to a reset that is static during shift.
set_false_path -hold -from $reset_inputs
# The resets also force disp_ready, iss_valid and ring_out_valid to 0 without a clock. A bound
# that ends at a port includes its output delay, so these get one core period plus 4000 ps.
set_max_delay [expr {$core_period + 4000}] -ignore_clock_latency -from $reset_inputs -to [get_ports {disp_ready* iss_valid* ring_out_valid}]

# Crossings between core_clk and ring_clk
# No chain mixes the clocks, and the handshake through viq_sync works as in functional
# mode, so each direction keeps its bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold does not apply to data that is held across the handshake.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring, bounded in the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold does not apply to data that is held across the handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
