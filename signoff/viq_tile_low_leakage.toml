# Release 1.4 of the tile: the 0.8 GHz grade's released layout with its leakage recovered by
# threshold swaps, no cell added, removed or moved and no wire changed
include = ["signoff/viq_tile.limits.toml", "signoff/viq_tile.settings.toml", "signoff/viq_tile.800mhz.toml"]
design = "eco/scan_quiet/viq_tile.json"
patience = 2

# The ECO's patched RTL synthesized anew, and the recovered layout
[files]
synth = "build/viq_tile/scan_quiet/synth/viq_tile.v"
def = "build/viq_tile/low_leakage/viq_tile.def"
gds = "build/viq_tile/low_leakage/viq_tile.gds"

[frozen]
start = "build/viq_tile/scan_quiet/viq_tile.def"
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
