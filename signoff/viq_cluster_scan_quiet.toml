# Release 1.2 of the cluster: the ECO eco/scan_quiet on the frozen layout, metal only, with
# the tile's ECO layout in its eight places
include = ["signoff/viq_cluster.limits.toml", "signoff/viq_cluster.settings.toml", "signoff/viq_cluster.800mhz.toml"]
design = "eco/scan_quiet/viq_cluster.json"
patience = 4

[vars]
tile_views = "build/viq_tile/scan_quiet/views"

# The patched RTL synthesized anew, and the ECO's layout
[files]
synth = "build/viq_cluster/scan_quiet/synth/viq_cluster.v"
def = "build/viq_cluster/scan_quiet/viq_cluster.def"
gds = "build/viq_cluster/scan_quiet/viq_cluster.gds"

# The hardened tile, placed eight times
[[macro]]
name = "viq_tile"
lef = "$tile_views/viq_tile.lef"
gds = "build/viq_tile/scan_quiet/viq_tile.gds"
lib = { slow = "$tile_views/viq_tile_slow.lib", typical = "$tile_views/viq_tile_typical.lib", fast = "$tile_views/viq_tile_fast.lib" }

[frozen]
start = "build/viq_cluster/final/viq_cluster.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO rewires spare cells of the groups spare_ready and spare_ring and routes the changed nets; no cell is added, removed, moved or resized, and the ports, pins, outline and clock tree stay as they were"

# Targets of the ECO: a metal-only change whose routing touches only the twenty nets that the
# script rewires, and a bench that checks the outputs in every core and ring cycle of both
# 400-cycle shifts
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

[[goal]]
figure = "bench_scan_quiet_core_cycles"
min = 800

[[goal]]
figure = "bench_scan_quiet_ring_cycles"
min = 100
