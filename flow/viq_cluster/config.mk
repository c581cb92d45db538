# Cluster settings by stage

# Every stage
export THREADS = 4

# Libraries
# Cells may take SLVT where its price in area pays for it.
export VT_FLAVORS = LVT SLVT
# DFFHQx4 and DFFLQx4 have no scan twin, and the design has no negative-edge flops.
# The small xp and x1p cells are left out for routability, as on the platform.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*

# Synthesis
# The tiles are hardened apart, so the top is synthesized around them as black boxes.
export SYNTH_BLACKBOXES = viq_tile
# The layout swaps plain flops for scan flops, so synthesis maps to DFFHQN only.
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*
export SLVT_PRICE = 0.04
# Share of the period that synthesis aims at
export SYNTH_AIM = 1

# Delay cells that hold repair may take besides buffers; empty takes none
export HOLD_CELLS =
# 1 lets placement and setup repair give slack beyond their target back for area
export SPEND_SLACK = 0

# Floorplan
# Pin shapes from a list written by flow/viq_cluster/pin_list.py from the layout that first
# placed them; empty places the pins by their edge constraints. Both grades keep that layout's
# shapes, which pin placement would move with the netlist, so that the abstract of either
# grade and of every release drops into the same place.
export PIN_LIST = flow/viq_cluster/pins.txt

# Placement
# 1 puts the scan enable tree's buffers back at the middle of their loads after timing-driven
# placement (scan_enable_centre in flow/lib/scan.tcl). On the fixed pins the timing-driven
# placement draws the tree's upper buffers to the side of their loads that faces the port at
# the west edge, and a level-2 buffer then drives its level-1 buffers over a long wire from one
# end: 0.394 ns of slew at SS against 0.32 at 1.0 GHz, 0.321 ns at 0.8 GHz
# (runs/speed_grade.rst, Scan enable slew).
export SCAN_ENABLE_CENTRE = 1

# Routing
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
