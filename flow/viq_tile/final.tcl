# Tile final stage: checks, layout and netlist for hand-off

source flow/viq_tile/setup.tcl
set ::clock_tree_built 1
read_stage

# The fill cells were placed in the repair stage.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# Checks
check_antennas
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $::env(STAGE_OUT)/$level.v

extract_routed $level
report_stage final
