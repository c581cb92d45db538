# Speed grade 1.0 GHz: core_clk at 1.0 ns, on the 0.8 GHz grade's outline, pins and grid. Its
# source is release 1.2's function, the frozen RTL with the scan_quiet ECO's patch, taken from
# the patched copy that eco/eco.mk makes; its netlist is synthesized from that copy, with no
# ECO on a layout.
GRADE_SUFFIX := _1ghz
grade_design.viq_tile := designs/viq_tile_1ghz.json
grade_design.viq_cluster := designs/viq_cluster_1ghz.json
GRADE_SOURCES := $(ECO_COPY)/applied

# Tile settings
# The tile must route at 52% as at 0.8 GHz. Synthesis at the full period upsized port paths
# that the layout's port buffers meet anyway; aiming it at 1.1 ns took 15 um2 off the placed
# tile. Setup repair on global routes sized up some 1,300 cells for margin on paths that had
# met, where threshold swaps give the same at no area. Hold repair took buffers where the kit's
# smallest delay cell does with less area, and the repairs keep no slack beyond their target.
ifeq ($(LEVEL),viq_tile)
export SYNTH_AIM = 1.1
export ROUTE_SETUP_MOVES = vt_swap
export HOLD_CELLS = */HB1xp67_ASAP7_75t_L
export SPEND_SLACK = 1
endif
