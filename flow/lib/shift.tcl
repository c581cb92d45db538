# Shift-mode pass on the database behind the clock tree: the scan enable tree
# and the scan paths at the shift period, hold and electrical limits

source flow/lib/report.tcl
read_db $::env(STAGE_IN)/$::level.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_layout_rules

# The mode holds scan_en at 1, and at a clock gate's SE pin that leaves the
# kit's gated registers with no rising clock edge in the timer. The scan
# flops' SE pins are held at 1 instead, and the port stays free, so that the
# enable tree is timed up to the clock gates and the tiles' pins.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

# The kit's delay cells are freed for hold repair alone. Freed for repair_design too, they
# became slew and wire-length repeaters on the cluster's long scan_out nets, at 150 ps each.
estimate_parasitics -placement
repair_design
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -hold_missed_only
detailed_placement
check_placement

estimate_parasitics -placement
report_stage shift
write_stage
