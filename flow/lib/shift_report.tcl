# Shift-mode timing of the final layout on its extracted wires

set level $::env(LEVEL)
if {[file exists flow/$level/setup.tcl]} {
  source flow/$level/setup.tcl
} else {
  source flow/lib/stage.tcl
}
read_db $::env(STAGE_OUT)/$level.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_OUT)/$level.spef
}
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
# As in the shift pass, scan_en is held at the scan flops and left free at the clock gates.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

puts "== shift, final"
puts "setup"
report_worst_slack -max
report_tns -max
puts "hold"
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators
