# Release 1.4 of the cluster: the 0.8 GHz grade's released layout with its leakage recovered by
# threshold swaps and the recovered tile in its eight places, no cell added, removed or moved
# and no wire changed
include = ["signoff/viq_cluster.limits.toml", "signoff/viq_cluster.settings.toml", "signoff/viq_cluster.800mhz.toml"]
design = "eco/scan_quiet/viq_cluster.json"
patience = 4

[vars]
tile_views = "build/viq_tile/low_leakage/views"

# The ECO's patched RTL synthesized anew, and the recovered layout
[files]
synth = "build/viq_cluster/scan_quiet/synth/viq_cluster.v"
def = "build/viq_cluster/low_leakage/viq_cluster.def"
gds = "build/viq_cluster/low_leakage/viq_cluster.gds"

# The recovered tile, placed eight times
[[macro]]
name = "viq_tile"
lef = "$tile_views/viq_tile.lef"
gds = "build/viq_tile/low_leakage/viq_tile.gds"
lib = { slow = "$tile_views/viq_tile_slow.lib", typical = "$tile_views/viq_tile_typical.lib", fast = "$tile_views/viq_tile_fast.lib" }

[frozen]
start = "build/viq_cluster/scan_quiet/viq_cluster.def"
keep = ["logic", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "the recovery swaps cells between threshold flavours of the same footprint on the ECO's layout; no cell is added, removed or moved, and every wire and via stays as it was"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "bench_scan_quiet_core_cycles"
min = 800

[[goal]]
figure = "bench_scan_quiet_ring_cycles"
min = 100

# A configuration read, a status write or an access to an unused address is answered in ring
# cycle 2, in and right after a core reset too (bench +test=reset_ring_read, worst of its requests)
[[goal]]
figure = "bench_reset_ring_read_cycles"
max = 2
