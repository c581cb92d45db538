# Tile placement: scan chains by location, timing-driven placement, repair

source flow/viq_tile/setup.tcl
source flow/lib/scan.tcl
read_stage

set density 0.65

# First placement, for the chain order only
global_placement -density $density

# Scan chains
# Four chains of equal length in strips, each through the flops of core_clk
# and snaking through bands of eight rows (2.16 um).
set by_clock [scan_flops_by_clock]
if {[dict keys $by_clock] ne "core_clk"} {
  error "scan flops on clocks other than core_clk: [dict keys $by_clock]"
}
set chains [scan_order_chains [dict get $by_clock core_clk] 4 2.16]
for {set k 0} {$k < 4} {incr k} {
  scan_stitch [lindex $chains $k] scan_in\[$k\] scan_out\[$k\]
  puts "scan chain $k: [llength [lindex $chains $k]] flops"
}

# Port buffers
buffer_ports

# Scan enable tree, on the first placement
scan_enable_tree scan_en 12 BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Timing-driven placement
global_placement -timing_driven -density $density

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
improve_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
write_stage
