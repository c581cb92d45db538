# Tile repair stage: hold and limits on the extracted wires, and fill

source flow/viq_tile/setup.tcl
set ::clock_tree_built 1
read_stage

# A step extracts the wires it judges, makes its change and reports it, and
# leaves the database routed for the next step.

# Hold and limits on extracted wires
# The tile keeps 5 ps of hold at every end, which flat timing of the cluster
# may read a few picoseconds worse, and a round aims 3 ps beyond it.
repair_routed 5.0 8 {}
report_stage repair_hold

# Fill
# Fillers only, of both Vt: decap cells placed after routing can break
# spacing to wires.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

# Routed checks
check_antennas
report_stage repair
write_stage
