# Tile placement: scan chains by location, timing-driven placement, repair, spare cells

source flow/viq_tile/setup.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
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

# Spare cells
# Groups of gates with their tie cells: four on a 2 by 2 grid over the core,
# two among the port registers at the inner edge, two among the issue register
# with a scan flop each, and one at the iss_valid port buffer.
set block [ord::get_db_block]
set clock [[$block findBTerm core_clk] getNet]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
for {set row 0} {$row < 2} {incr row} {
  for {set column 0} {$column < 2} {incr column} {
    spare_group spare_core$row$column [expr {$core_x + ($column + 0.5) * $core_width / 2}] \
      [expr {$core_y + ($row + 0.5) * $core_height / 2}]
  }
}

set port_registers [spare_port_registers [get_ports {wr0_* wr1_* tag_* flush_* cfg_credits* iss_credit}]]
set index 0
foreach centre [spare_centres $port_registers 2 x] {
  spare_group spare_port$index {*}$centre
  incr index
}

set issue_register [spare_registers [get_fanin -to [get_ports {iss_valid iss_payload*}] -startpoints_only -flat]]
set index 0
foreach centre [spare_centres $issue_register 2 x] {
  spare_group spare_issue$index {*}$centre 1 $clock
  incr index
}

spare_group spare_valid {*}[lindex [spare_centres [spare_port_buffers [get_ports iss_valid]] 1 x] 0]
puts "spare groups: [llength $port_registers] port registers, [llength $issue_register] issue register flops"

# Legal placement
detailed_placement
spare_fix
improve_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage place
write_stage
