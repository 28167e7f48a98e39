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

# ===============================================================
# Structure
# ===============================================================

# The slave starts a transfer at psel and answers with a registered pready, which the master samples
# only in the access phase. Starting at psel also serves a transfer whose setup phase falls in the
# synchronizer delay at the end of an APB reset, so penable carries nothing the slave needs.
[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "APB3 transfers start at psel; pready is registered and sampled only in the access phase"
