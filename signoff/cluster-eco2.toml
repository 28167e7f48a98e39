# ---------------------------------------------------------------
# cluster-eco2.toml : sign-off of the cluster of release 1.3
# ---------------------------------------------------------------

# The routed cluster of the APB ECO with the tiles of the clock ECO. The cluster's layout, netlist
# and parasitics are the APB ECO's, whose frozen checks stand in cluster-eco1.toml; the tile's
# stand in tile-eco2.toml.
include  = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design   = "designs/cluster-eco1.json"

[files]
synth = "build/cluster-eco1/synth.v"
def   = "build/cluster-eco1/final.def"
gds   = "build/cluster-eco2/final.gds"

# ===============================================================
# Tile
# ===============================================================

# The tile of the clock ECO, whose abstract equals release 1.1's
[[macro]]
name = "npe_tile"
lef  = "build/tile-eco2/npe_tile.lef"
gds  = "build/tile-eco2/final.gds"
lib  = { slow = "build/tile-eco2/npe_tile_ss.lib", typical = "build/tile-eco2/npe_tile_tt.lib", fast = "build/tile-eco2/npe_tile_ff.lib" }
