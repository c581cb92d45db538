# Tile, 1.0 GHz speed grade: release 1.2's function (the frozen RTL with the scan_quiet patch)
# synthesized and laid out at 1.0 ns, on the 0.8 GHz grade's outline and pins
include = ["signoff/viq_tile_1ghz.limits.toml", "signoff/viq_tile.settings.toml", "signoff/viq_tile.1ghz.toml"]
design = "designs/viq_tile_1ghz.json"
patience = 2

[files]
synth = "build/viq_tile_1ghz/synth/viq_tile.v"
def = "build/viq_tile_1ghz/final/viq_tile.def"
gds = "build/viq_tile_1ghz/final/viq_tile.gds"
