# Synthesis of one level with gatesyn; tools/flow.mk sets the environment

set top $::env(LEVEL)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries
read_liberty {*}$::env(LIB_FILES)
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT counts as this much larger than its LVT twin, which keeps it to the paths that need it.
# The aim is the share of the period that synthesis times its paths to.
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE) aim $::env(SYNTH_AIM)]

# Registers keep the RTL's names and polarity, so that the layout can swap them for scan flops
# and the equivalence check can pair them. Without this, registers that are equal or constant
# after reset are joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_estimate > $out/estimate.rpt

# Cell summary
set cells 0
set flops 0
set slvt 0
set area 0.0
set usage [open $out/cell_usage.rpt]
foreach line [split [read $usage] \n] {
  if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+(\S+_ASAP7_75t_(\S+))\s*$} $line -> count cell_area cell flavor]} {
    continue
  }
  incr cells $count
  set area [expr {$area + $cell_area}]
  if {$flavor eq "SL"} {
    incr slvt $count
  }
  if {[string match DFF* $cell]} {
    incr flops $count
  }
}
close $usage

set summary [open $out/summary.rpt w]
puts $summary [format "design      %s" $top]
puts $summary [format "cells       %d" $cells]
puts $summary [format "flops       %d" $flops]
puts $summary [format "area_um2    %.1f" $area]
puts $summary [format "slvt_cells  %d" $slvt]
puts $summary [format "slvt_share  %.1f%%" [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
puts $summary [format "wns_ps      %.1f" [worst_slack -max]]
puts $summary [format "tns_ps      %.1f" [total_negative_slack -max]]
close $summary

write_netlist $out/$top.v
