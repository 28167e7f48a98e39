# ---------------------------------------------------------------
# tile-eco2.toml : sign-off of the tile clock ECO
# ---------------------------------------------------------------

include = ["signoff/tile.limits.toml", "signoff/tile_common.toml"]
design  = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def   = "build/tile-eco2/final.def"
gds   = "build/tile-eco2/final.gds"

# ===============================================================
# Frozen start
# ===============================================================

# Release 1.1's routed tile with three clock buffers at regular Vt. A buffer keeps its drive, place
# and wires, and each cell of one drive has the same layout at every Vt. The ECO's stage lists the
# same names (make skew-checks).
[frozen]
start  = "build/tile/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a clock ECO on the routed tile of release 1.1: the last buffer before three SRAM clock pins goes from low to regular Vt, which delays those pins by about 8 ps at SS"
except = [
    "ram_clock_0_buffer_4",
    "ram_clock_4_buffer_4",
    "ram_clock_5_buffer_4"
]

# ===============================================================
# Targets of the ECO
# ===============================================================

# Three SRAM clock pins lead the latest flop by 58 to 61 ps at SS. One buffer each at regular Vt
# brings them within 56 ps; no cell is added, removed or moved, and no net is routed again.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 6

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 0

# Release 1.1's tile signed off at +13.8 ps setup (SS) and +9.5 ps hold (FF). The delayed SRAMs'
# read paths have over 150 ps of setup and their inputs over 25 ps of hold at FF, so the ECO may
# cost 2 ps of setup and 1 ps of hold at most.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0118

[[goal]]
figure = "hold_slack_ns"
min    = 0.0085
