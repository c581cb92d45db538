# Tile clock tree and timing repair at both corners

source flow/viq_tile/setup.tcl
source flow/lib/spares.tcl
read_stage

# Clock tree
# SLVT buffers of x8 and up keep the tree to four levels and about 150 ps at
# the slow corner, where LVT ones took six levels and 210 ps. The skew bound
# keeps the tree from spending skew on timing, which the port registers
# can't afford.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -max_skew 30

# The spare flops are sinks of the tree now, and from here on kept from repair.
spare_keep_flops

# Clock buffer spacing
# Each clock buffer draws about as much as 30 logic cells, and with the
# compare straps in place they are the worst cells of the drop map. Padding
# of 16 sites (0.86 um) a side, about half the strap pitch, keeps other cells
# off the rail beside them from the legalization below onwards.
set_placement_padding -instances [get_cells clkbuf_*] -left 16 -right 16

# Clock routing rule
# The width tables of M2 to M6 hold no double width, so the rule doubles the
# spacing alone.
create_ndr -name clock_double -spacing *2
assign_ndr -ndr clock_double -all_clocks

# Port delays now count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Timing repair, setup at the slow corner and hold at the fast one
# The hold margin covers the few picoseconds by which flat timing across the
# cluster reads worse than the tile alone.
estimate_parasitics -placement
repair_timing -setup
repair_hold 6
detailed_placement
check_placement

estimate_parasitics -placement
report_cts
report_stage cts
write_stage
