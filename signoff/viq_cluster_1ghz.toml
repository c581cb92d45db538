# Cluster, 1.0 GHz speed grade: release 1.2's function synthesized and laid out at 1.0 ns, on
# the 0.8 GHz grade's outline, pins, tile places and grid, with the 1.0 GHz tile in its eight
# places
include = ["signoff/viq_cluster_1ghz.limits.toml", "signoff/viq_cluster.settings.toml", "signoff/viq_cluster.1ghz.toml"]
design = "designs/viq_cluster_1ghz.json"
patience = 4

[vars]
tile_views = "build/viq_tile_1ghz/views"

[files]
synth = "build/viq_cluster_1ghz/synth/viq_cluster.v"
def = "build/viq_cluster_1ghz/final/viq_cluster.def"
gds = "build/viq_cluster_1ghz/final/viq_cluster.gds"

# The hardened 1.0 GHz tile, placed eight times
[[macro]]
name = "viq_tile"
lef = "$tile_views/viq_tile.lef"
gds = "build/viq_tile_1ghz/final/viq_tile.gds"
lib = { slow = "$tile_views/viq_tile_slow.lib", typical = "$tile_views/viq_tile_typical.lib", fast = "$tile_views/viq_tile_fast.lib" }

# A configuration read, a status write or an access to an unused address is answered in ring
# cycle 2, in and right after a core reset too (bench +test=reset_ring_read, worst of its requests)
[[goal]]
figure = "bench_reset_ring_read_cycles"
max = 2
