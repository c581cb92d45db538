# Tile, release 1.2 as a metal-only ECO on the frozen layout: iss_valid is 0 while scan_en is 1
#
# The port's buffer takes the issue register's valid through an inverter from the flop's QN.
# The spare NOR2 beside that buffer takes the inverter's place: NOR2(QN, scan_en) is the valid
# flop's state while scan_en is 0, and 0 while it is 1. Its second input joins the nearest net
# of the scan enable tree. The inverter that it replaces keeps its place, with its input on the
# group's tie-low net and its output open.

source flow/viq_tile/setup.tcl
source eco/rewire.tcl
set ::clock_tree_built 1
read_stage
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_IN)/$::level.spef
}
eco_report_ports {iss_valid} frozen

# Spare NOR2 in the inverter's place
set block [ord::get_db_block]
set buffer [eco_driver [[$block findBTerm iss_valid] getNet]]
set valid [[[$buffer getInst] findITerm A] getNet]
set inverter [[eco_driver $valid] getInst]
if {![string match INV* [[$inverter getMaster] getName]]} {
  error "eco: $valid is driven by [[$inverter getMaster] getName], not an inverter"
}
set valid_n [[$inverter findITerm A] getNet]
puts "eco: iss_valid buffer [[$buffer getInst] getName], inverter [$inverter getName] from [$valid_n getName]"

eco_begin
set nor [eco_take_spare spare_valid_nor2]
set box [$nor getBBox]
set scan_enable [eco_port_tree_net scan_en [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
eco_disconnect $inverter Y
eco_connect $inverter A [$block findNet spare_valid_lo]
eco_connect $nor A $valid_n
eco_connect $nor B $scan_enable
eco_connect $nor Y $valid
eco_route
eco_record $nor

# Checks
global_connect
check_placement
check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Layout, netlist and parasitics
write_stage
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $::env(STAGE_OUT)/$level.v
extract_routed $level
eco_report_ports {iss_valid} eco
report_stage $::env(STAGE)
