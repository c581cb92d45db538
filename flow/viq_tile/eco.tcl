# Tile ECO stage: every change to the routed database, one step after another

source flow/viq_tile/setup.tcl
set ::clock_tree_built 1
read_stage

# A step extracts the wires it judges, makes its change and reports it, and
# leaves the database routed for the next step.

# Hold and limits on extracted wires
# The tile keeps 5 ps of hold at every end, which flat timing of the cluster
# may read a few picoseconds worse, and a round aims 3 ps beyond it.
repair_routed 5.0 8 {}
report_stage eco_hold

# Routed checks
check_antennas
report_stage eco
write_stage
