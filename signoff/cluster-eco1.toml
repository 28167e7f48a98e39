# ---------------------------------------------------------------
# cluster-eco1.toml : sign-off of the APB access-phase ECO
# ---------------------------------------------------------------

include  = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design   = "designs/cluster-eco1.json"

[files]
synth = "build/cluster-eco1/synth.v"
def   = "build/cluster-eco1/final.def"
gds   = "build/cluster-eco1/final.gds"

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
# Frozen start
# ===============================================================

# Everything but the APB slave's changed cones stays as release 1.1 routed it. The exceptions are
# the two new registers of the slave, which join the pclk tree at a leaf of u_apb, and the gates of
# the old cones, which drive nothing once the changed registers take their new cones. The ECO's
# edits list the same names (make check-eco-frozen).
[frozen]
start  = "build/cluster/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO of the APB slave on the routed cluster of release 1.1: its new registers join the clock tree, and the gates of its old cones are removed"
except = [
    "u_apb.dropped_q$_DFFE_PP_",
    "u_apb.pending_q$_DFF_P_",
    "_35517_",
    "_35518_",
    "_35519_",
    "_35520_",
    "_35521_",
    "_35522_",
    "_35523_",
    "_35524_",
    "_35525_",
    "_35526_",
    "_35527_",
    "_35528_",
    "_35529_",
    "_35530_",
    "_35531_",
    "_35532_",
    "_35533_",
    "_35534_",
    "_35535_",
    "_35536_",
    "_35537_",
    "_35538_",
    "_35539_",
    "_35540_",
    "_35541_",
    "_35542_",
    "_35543_",
    "_35544_",
    "_35545_",
    "_35546_",
    "_35547_",
    "_35548_",
    "_35549_",
    "_35550_",
    "_48569_",
    "_48571_",
    "_48573_",
    "_48575_",
    "_48577_",
    "_48579_",
    "_48581_",
    "_48583_",
    "_48585_",
    "_48587_",
    "_48589_",
    "_48591_",
    "_48593_",
    "_48595_",
    "_48597_",
    "_48599_",
    "_48642_",
    "_48643_",
    "_48644_",
    "_48645_",
    "_48646_",
    "_48647_",
    "_48648_",
    "_48649_",
    "_48650_",
    "_49496_",
    "_49501_",
    "_49502_",
    "_49503_",
    "_49504_",
    "_49505_",
    "_49511_",
    "_49512_",
    "_49513_",
    "_49514_",
    "hold5166",
    "hold5167",
    "hold5168",
    "hold5169",
    "hold5170",
    "hold5171",
    "hold5172",
    "hold5173",
    "hold5303",
    "hold5305",
    "hold5307",
    "hold5431",
    "hold5432",
    "hold5457",
    "hold5458",
    "hold5459",
    "hold5460",
    "hold5461",
    "hold5463",
    "hold5465",
    "hold5466",
    "hold5554",
    "hold5555",
    "hold5556",
    "rebuffer2252",
    "rebuffer2302"
]

# ===============================================================
# Targets of the ECO
# ===============================================================

# From the patch: 54 changed and 2 new registers of u_apb, whose cones take about 140 gates and leave
# about 100 without a load. Repair may add a few buffers; no cell of the start moves.
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 150

[[goal]]
figure = "cells_resized"
max    = 20

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 450

# Release 1.1 signed off at +29.7 ps setup (SS) and +6.7 ps hold (FF). The ECO may cost 5 ps of
# setup and 2 ps of hold, which the patch's cones near the APB pins can spend.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0247

[[goal]]
figure = "hold_slack_ns"
min    = 0.0047
