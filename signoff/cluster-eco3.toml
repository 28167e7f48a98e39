# ---------------------------------------------------------------
# cluster-eco3.toml : sign-off of the DROPS read-restart ECO
# ---------------------------------------------------------------

include  = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design   = "designs/cluster-eco3.json"

[files]
synth = "build/cluster-eco3/synth.v"
def   = "build/cluster-eco3/final.def"
gds   = "build/cluster-eco3/final.gds"

# ===============================================================
# Tile
# ===============================================================

# The tile of release 2.0, hardened apart and placed four times
[[macro]]
name = "npe_tile"
lef  = "build/tile/npe_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/npe_tile_ss.lib", typical = "build/tile/npe_tile_tt.lib", fast = "build/tile/npe_tile_ff.lib" }

# ===============================================================
# Frozen start
# ===============================================================

# The fix takes 15 spare cells of the spine and cuts the output of one inverter. Its wires and vias
# lie on M1, V1, M2, V2 and M3 alone, so every layer from V3 up keeps its wires, vias and fill
# exactly, as does the base (every cell, filler and tie of release 2.0 in its place). The clock
# tree keeps its cells, places and sinks.
[frozen]
start  = "build/cluster/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree", "placement"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO of the DROPS read and the ID revision on the routed cluster of release 2.0, made on its spare cells with M1 to M3"

# ===============================================================
# Targets of the ECO
# ===============================================================

# Metal only: no cell is added, removed, resized or moved. The plan's edits change the pins of 34
# nets (15 new nets, 4 spare tie nets and 15 nets of the start) and remove the cut inverter's
# output net, which makes 35 nets whose wiring changes.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 35
