# Tile ECO stage: every change to the routed database, one step after another

source flow/viq_tile/setup.tcl
source flow/lib/eco/spares.tcl
set ::clock_tree_built 1
read_stage

# A step extracts the wires it judges, makes its change and reports it, and
# leaves the database routed for the next step.

# Hold and limits on extracted wires
# The tile keeps 5 ps of hold at every end, which flat timing of the cluster
# may read a few picoseconds worse, and a round aims 3 ps beyond it.
repair_routed 5.0 8 {}
report_stage eco_hold

# Fill
# Fillers only, of both Vt: decap cells placed after routing can break
# spacing to wires.
check_antennas
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

# The layout of release 1.1, which the metal-only steps below start from
write_base
eco_report_ports {iss_valid} base

# Metal-only steps
# Release 1.2: iss_valid held at 0 while the chains shift
source flow/viq_tile/eco/quiet.tcl
extract_routed $::level.quiet
eco_report_ports {iss_valid} quiet

# Routed checks
check_placement
check_antennas
report_stage eco
write_stage
