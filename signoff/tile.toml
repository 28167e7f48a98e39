# ---------------------------------------------------------------
# tile.toml : sign-off of the npe_tile partition
# ---------------------------------------------------------------

include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
design  = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"
