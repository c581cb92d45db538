# Frozen design of the cluster, from rtl/: release 1.1 with the core reset mends of release 1.5
include = ["signoff/viq_cluster.limits.toml", "signoff/viq_cluster.settings.toml", "signoff/viq_cluster.800mhz.toml"]
design = "design.json"
patience = 4

[vars]
tile_views = "build/viq_tile/views"

[files]
synth = "build/viq_cluster/synth/viq_cluster.v"
def = "build/viq_cluster/final/viq_cluster.def"
gds = "build/viq_cluster/final/viq_cluster.gds"

# The hardened tile, placed eight times
[[macro]]
name = "viq_tile"
lef = "$tile_views/viq_tile.lef"
gds = "build/viq_tile/final/viq_tile.gds"
lib = { slow = "$tile_views/viq_tile_slow.lib", typical = "$tile_views/viq_tile_typical.lib", fast = "$tile_views/viq_tile_fast.lib" }
