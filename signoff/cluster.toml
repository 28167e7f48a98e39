# ---------------------------------------------------------------
# cluster.toml : sign-off of the npe_cluster top level
# ---------------------------------------------------------------

include  = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design   = "design.json"

[files]
synth = "build/cluster/synth.v"
def   = "build/cluster/final.def"
gds   = "build/cluster/final.gds"

# ===============================================================
# Tile
# ===============================================================

# The tile of release 1.1, hardened apart and placed four times
[[macro]]
name = "npe_tile"
lef  = "build/tile/npe_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/npe_tile_ss.lib", typical = "build/tile/npe_tile_tt.lib", fast = "build/tile/npe_tile_ff.lib" }
