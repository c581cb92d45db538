# Release 1.2 of the tile: the ECO eco/scan_quiet on the frozen layout, metal only
include = ["signoff/viq_tile.limits.toml", "signoff/viq_tile.settings.toml", "signoff/viq_tile.800mhz.toml"]
design = "eco/scan_quiet/viq_tile.json"
patience = 2

# The patched RTL synthesized anew, and the ECO's layout
[files]
synth = "build/viq_tile/scan_quiet/synth/viq_tile.v"
def = "build/viq_tile/scan_quiet/viq_tile.def"
gds = "build/viq_tile/scan_quiet/viq_tile.gds"

[frozen]
start = "build/viq_tile/final/viq_tile.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO rewires a spare NOR2 and an inverter of the frozen layout and routes the changed nets; no cell is added, removed, moved or resized, and the ports, pins, outline and clock tree stay as they were"

# Targets of the ECO: a metal-only change whose routing touches only the four nets that the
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
max = 4

[[goal]]
figure = "bench_scan_quiet_core_cycles"
min = 800

[[goal]]
figure = "bench_scan_quiet_ring_cycles"
min = 100
