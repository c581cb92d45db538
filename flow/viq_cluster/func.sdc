# Vector issue cluster, functional mode (ps, fF)
# The speed grade's values (flow/grades/GRADE.sdc) are read first.

if {![info exists ::grade_core_period]} {
  error "the speed grade's values are not set: read flow/grades/GRADE.sdc first"
}
set core_period $::grade_core_period
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# test_mode only selects the reset bypass, which shift mode covers, so the layout holds it at 0
# too. Left free, it would time a core_clk input through the ring reset to ring_out_valid
# against the crossing bound, which no layout can meet.
set_case_analysis 0 [get_ports test_mode]
# scan_en is static in this mode. Its fan-out is a planned tree, timed and repaired in
# shift mode.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups
set dispatch_inputs [get_ports {disp_valid* disp_uop*}]
set dispatch_outputs [get_ports disp_ready*]
set load_inputs [get_ports {ld_valid* ld_preg*}]
set flush_inputs [get_ports {flush_valid flush_rob*}]
set writeback_inputs [get_ports {wb_valid* wb_preg*}]
set issue_inputs [get_ports iss_credit*]
set issue_outputs [get_ports {iss_valid* iss_payload*}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set test_inputs [get_ports {scan_en test_mode}]
set ring_scan_inputs [get_ports {scan_in[36]}]
set ring_scan_outputs [get_ports {scan_out[36]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core-clock port budgets as shares of the core period, the same at every speed grade:
# dispatch and scan 40%, load, writeback and issue 50%, flush 44.8% (500, 625 and 560 ps at
# 1.25 ns)
set dispatch_budget [expr {$core_period * 400 / 1000}]
set link_budget [expr {$core_period * 500 / 1000}]
set flush_budget [expr {$core_period * 448 / 1000}]

# Dispatch at the west edge
set_input_delay {*}$core_outside -max $dispatch_budget $dispatch_inputs
set_input_delay {*}$core_outside -min 0 $dispatch_inputs
set_output_delay {*}$core_outside -max $dispatch_budget $dispatch_outputs
set_output_delay {*}$core_outside -min 0 $dispatch_outputs

# Load return tags and flush at the west edge
set_input_delay {*}$core_outside -max $link_budget $load_inputs
set_input_delay {*}$core_outside -min 0 $load_inputs
set_input_delay {*}$core_outside -max $flush_budget $flush_inputs
set_input_delay {*}$core_outside -min 0 $flush_inputs

# Writeback tags and issue links at the outer tile edges
set_input_delay {*}$core_outside -max $link_budget $writeback_inputs
set_input_delay {*}$core_outside -min 0 $writeback_inputs
set_input_delay {*}$core_outside -max $link_budget $issue_inputs
set_input_delay {*}$core_outside -min 0 $issue_inputs
set_output_delay {*}$core_outside -max $link_budget $issue_outputs
set_output_delay {*}$core_outside -min 0 $issue_outputs

# Register ring
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan
set_input_delay {*}$core_outside -max $dispatch_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$core_outside -max $dispatch_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $dispatch_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Resets
# Both resets are asserted asynchronously and released through viq_reset_sync in their own
# domain. We bound the raw port to one core period and drop its hold check, since release
# is timed by the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# Hold is met by the synchronizer's stages, not at the port.
set_false_path -hold -from $reset_inputs
# The resets also force disp_ready, iss_valid and ring_out_valid to 0 through the
# synchronizers' asynchronous clear, an arc that the timer leaves off, so no bound is set there.

# Crossings between core_clk and ring_clk
# Ring to core: the request level crosses through viq_sync, and the data behind it is held
# until the core side sees the synchronized request two core cycles later at the earliest.
# One core period bounds the data path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold does not apply to data that is held across the handshake.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: the acknowledge and the fetched word cross the same way, and one core
# period keeps the word settled well inside the first ring cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold does not apply to data that is held across the handshake.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
