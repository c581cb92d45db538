# Frozen design of the tile: the layout of release 1.1
include = ["signoff/viq_tile.limits.toml", "signoff/viq_tile.settings.toml", "signoff/viq_tile.800mhz.toml"]
design = "designs/viq_tile.json"
patience = 2

[files]
synth = "build/viq_tile/synth/viq_tile.v"
def = "build/viq_tile/final/viq_tile.def"
gds = "build/viq_tile/final/viq_tile.gds"
