# ---------------------------------------------------------------
# cluster.toml : sign-off of the npe_cluster top level
# ---------------------------------------------------------------

include  = "signoff/cluster.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/cluster/synth.v"
def   = "build/cluster/final.def"
gds   = "build/cluster/final.gds"

# ===============================================================
# Port budgets beyond the specification's
# ===============================================================

# Scan ports in functional mode: nothing outside reads them, so they keep a tenth of the core period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.083]
output_ns = [0.0, 0.083]

# Shift mode: every port keeps at least the tightest functional budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]

# ===============================================================
# Modes
# ===============================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/cluster_shift.sdc"]

# ===============================================================
# Macros
# ===============================================================

# The tile, hardened apart and placed four times
[[macro]]
name = "npe_tile"
lef  = "build/tile/npe_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/npe_tile_ss.lib", typical = "build/tile/npe_tile_tt.lib", fast = "build/tile/npe_tile_ff.lib" }

# The memories inside the tiles, with the project's overwrite models
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ===============================================================
# Clock-domain crossings
# ===============================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the core reset is asynchronous at the pin and enters only the two-flop synchronizer u_rst_sync"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "the APB reset is asynchronous at the pin and enters only the synchronizers u_prst_sync (pclk) and u_prst_clk_sync (clk)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_q"]
reason = "the APB request level enters clk through u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.write_q", "u_apb.addr_q", "u_apb.wdata_q"]
reason = "request fields are held in pclk registers while the request is high, and clk reads them only behind u_req_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ack_q", "u_barrier.core_ready_q"]
reason = "the acknowledge and the core-ready flag enter pclk through u_ack_sync and u_ready_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.rdata_q", "u_regs.error_q"]
reason = "response data are held in clk registers while the acknowledge is high, and pclk reads them only behind u_ack_sync"

# ===============================================================
# Scan
# ===============================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the spine's scan flops are swapped in after the floorplan and its chains 16 (clk) and 17 (pclk) stitched after the first global placement; the tiles' chains pass through their own scan ports"

# ===============================================================
# Power
# ===============================================================

# Feed points on the M9 straps across each bump pad: 16 um pads every 50 um for each rail, VDD on the
# 25 um lines and VSS on the 50 um lines. The power-grid stage writes this list with the straps it draws.
[power]
sources.VDD = [
    ["M9", 25.000, 25.000],
    ["M9", 25.000, 75.000],
    ["M9", 25.000, 125.000],
    ["M9", 25.000, 175.000],
    ["M9", 25.000, 225.000],
    ["M9", 25.000, 275.000],
    ["M9", 25.000, 325.000],
    ["M9", 25.000, 375.000],
    ["M9", 25.000, 425.000],
    ["M9", 75.000, 25.000],
    ["M9", 75.000, 75.000],
    ["M9", 75.000, 125.000],
    ["M9", 75.000, 175.000],
    ["M9", 75.000, 225.000],
    ["M9", 75.000, 275.000],
    ["M9", 75.000, 325.000],
    ["M9", 75.000, 375.000],
    ["M9", 75.000, 425.000],
    ["M9", 125.000, 25.000],
    ["M9", 125.000, 75.000],
    ["M9", 125.000, 125.000],
    ["M9", 125.000, 175.000],
    ["M9", 125.000, 225.000],
    ["M9", 125.000, 275.000],
    ["M9", 125.000, 325.000],
    ["M9", 125.000, 375.000],
    ["M9", 125.000, 425.000],
    ["M9", 175.000, 25.000],
    ["M9", 175.000, 75.000],
    ["M9", 175.000, 125.000],
    ["M9", 175.000, 175.000],
    ["M9", 175.000, 225.000],
    ["M9", 175.000, 275.000],
    ["M9", 175.000, 325.000],
    ["M9", 175.000, 375.000],
    ["M9", 175.000, 425.000],
    ["M9", 225.000, 25.000],
    ["M9", 225.000, 75.000],
    ["M9", 225.000, 125.000],
    ["M9", 225.000, 175.000],
    ["M9", 225.000, 225.000],
    ["M9", 225.000, 275.000],
    ["M9", 225.000, 325.000],
    ["M9", 225.000, 375.000],
    ["M9", 225.000, 425.000],
    ["M9", 275.000, 25.000],
    ["M9", 275.000, 75.000],
    ["M9", 275.000, 125.000],
    ["M9", 275.000, 175.000],
    ["M9", 275.000, 225.000],
    ["M9", 275.000, 275.000],
    ["M9", 275.000, 325.000],
    ["M9", 275.000, 375.000],
    ["M9", 275.000, 425.000],
    ["M9", 325.000, 25.000],
    ["M9", 325.000, 75.000],
    ["M9", 325.000, 125.000],
    ["M9", 325.000, 175.000],
    ["M9", 325.000, 225.000],
    ["M9", 325.000, 275.000],
    ["M9", 325.000, 325.000],
    ["M9", 325.000, 375.000],
    ["M9", 325.000, 425.000],
    ["M9", 375.000, 25.000],
    ["M9", 375.000, 75.000],
    ["M9", 375.000, 125.000],
    ["M9", 375.000, 175.000],
    ["M9", 375.000, 225.000],
    ["M9", 375.000, 275.000],
    ["M9", 375.000, 325.000],
    ["M9", 375.000, 375.000],
    ["M9", 375.000, 425.000],
    ["M9", 425.000, 25.000],
    ["M9", 425.000, 75.000],
    ["M9", 425.000, 125.000],
    ["M9", 425.000, 175.000],
    ["M9", 425.000, 225.000],
    ["M9", 425.000, 275.000],
    ["M9", 425.000, 325.000],
    ["M9", 425.000, 375.000],
    ["M9", 425.000, 425.000]
]
sources.VSS = [
    ["M9", 56.250, 50.000],
    ["M9", 43.750, 50.000],
    ["M9", 56.250, 100.000],
    ["M9", 43.750, 100.000],
    ["M9", 56.250, 150.000],
    ["M9", 43.750, 150.000],
    ["M9", 56.250, 200.000],
    ["M9", 43.750, 200.000],
    ["M9", 56.250, 250.000],
    ["M9", 43.750, 250.000],
    ["M9", 56.250, 300.000],
    ["M9", 43.750, 300.000],
    ["M9", 56.250, 350.000],
    ["M9", 43.750, 350.000],
    ["M9", 56.250, 400.000],
    ["M9", 43.750, 400.000],
    ["M9", 56.250, 450.000],
    ["M9", 43.750, 450.000],
    ["M9", 106.250, 50.000],
    ["M9", 93.750, 50.000],
    ["M9", 106.250, 100.000],
    ["M9", 93.750, 100.000],
    ["M9", 106.250, 150.000],
    ["M9", 93.750, 150.000],
    ["M9", 106.250, 200.000],
    ["M9", 93.750, 200.000],
    ["M9", 106.250, 250.000],
    ["M9", 93.750, 250.000],
    ["M9", 106.250, 300.000],
    ["M9", 93.750, 300.000],
    ["M9", 106.250, 350.000],
    ["M9", 93.750, 350.000],
    ["M9", 106.250, 400.000],
    ["M9", 93.750, 400.000],
    ["M9", 106.250, 450.000],
    ["M9", 93.750, 450.000],
    ["M9", 156.250, 50.000],
    ["M9", 143.750, 50.000],
    ["M9", 156.250, 100.000],
    ["M9", 143.750, 100.000],
    ["M9", 156.250, 150.000],
    ["M9", 143.750, 150.000],
    ["M9", 156.250, 200.000],
    ["M9", 143.750, 200.000],
    ["M9", 156.250, 250.000],
    ["M9", 143.750, 250.000],
    ["M9", 156.250, 300.000],
    ["M9", 143.750, 300.000],
    ["M9", 156.250, 350.000],
    ["M9", 143.750, 350.000],
    ["M9", 156.250, 400.000],
    ["M9", 143.750, 400.000],
    ["M9", 156.250, 450.000],
    ["M9", 143.750, 450.000],
    ["M9", 206.250, 50.000],
    ["M9", 193.750, 50.000],
    ["M9", 206.250, 100.000],
    ["M9", 193.750, 100.000],
    ["M9", 206.250, 150.000],
    ["M9", 193.750, 150.000],
    ["M9", 206.250, 200.000],
    ["M9", 193.750, 200.000],
    ["M9", 206.250, 250.000],
    ["M9", 193.750, 250.000],
    ["M9", 206.250, 300.000],
    ["M9", 193.750, 300.000],
    ["M9", 206.250, 350.000],
    ["M9", 193.750, 350.000],
    ["M9", 206.250, 400.000],
    ["M9", 193.750, 400.000],
    ["M9", 206.250, 450.000],
    ["M9", 193.750, 450.000],
    ["M9", 256.250, 50.000],
    ["M9", 243.750, 50.000],
    ["M9", 256.250, 100.000],
    ["M9", 243.750, 100.000],
    ["M9", 256.250, 150.000],
    ["M9", 243.750, 150.000],
    ["M9", 256.250, 200.000],
    ["M9", 243.750, 200.000],
    ["M9", 256.250, 250.000],
    ["M9", 243.750, 250.000],
    ["M9", 256.250, 300.000],
    ["M9", 243.750, 300.000],
    ["M9", 256.250, 350.000],
    ["M9", 243.750, 350.000],
    ["M9", 256.250, 400.000],
    ["M9", 243.750, 400.000],
    ["M9", 256.250, 450.000],
    ["M9", 243.750, 450.000],
    ["M9", 306.250, 50.000],
    ["M9", 293.750, 50.000],
    ["M9", 306.250, 100.000],
    ["M9", 293.750, 100.000],
    ["M9", 306.250, 150.000],
    ["M9", 293.750, 150.000],
    ["M9", 306.250, 200.000],
    ["M9", 293.750, 200.000],
    ["M9", 306.250, 250.000],
    ["M9", 293.750, 250.000],
    ["M9", 306.250, 300.000],
    ["M9", 293.750, 300.000],
    ["M9", 306.250, 350.000],
    ["M9", 293.750, 350.000],
    ["M9", 306.250, 400.000],
    ["M9", 293.750, 400.000],
    ["M9", 306.250, 450.000],
    ["M9", 293.750, 450.000],
    ["M9", 356.250, 50.000],
    ["M9", 343.750, 50.000],
    ["M9", 356.250, 100.000],
    ["M9", 343.750, 100.000],
    ["M9", 356.250, 150.000],
    ["M9", 343.750, 150.000],
    ["M9", 356.250, 200.000],
    ["M9", 343.750, 200.000],
    ["M9", 356.250, 250.000],
    ["M9", 343.750, 250.000],
    ["M9", 356.250, 300.000],
    ["M9", 343.750, 300.000],
    ["M9", 356.250, 350.000],
    ["M9", 343.750, 350.000],
    ["M9", 356.250, 400.000],
    ["M9", 343.750, 400.000],
    ["M9", 356.250, 450.000],
    ["M9", 343.750, 450.000],
    ["M9", 406.250, 50.000],
    ["M9", 393.750, 50.000],
    ["M9", 406.250, 100.000],
    ["M9", 393.750, 100.000],
    ["M9", 406.250, 150.000],
    ["M9", 393.750, 150.000],
    ["M9", 406.250, 200.000],
    ["M9", 393.750, 200.000],
    ["M9", 406.250, 250.000],
    ["M9", 393.750, 250.000],
    ["M9", 406.250, 300.000],
    ["M9", 393.750, 300.000],
    ["M9", 406.250, 350.000],
    ["M9", 393.750, 350.000],
    ["M9", 406.250, 400.000],
    ["M9", 393.750, 400.000],
    ["M9", 406.250, 450.000],
    ["M9", 393.750, 450.000]
]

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

# ===============================================================
# Coverage
# ===============================================================

[[coverage.exclude]]
module = "npe_barrier"
text   = ["default: begin"]
reason = "the state register leaves reset in IDLE and every transition names one of the five coded states, so no input reaches the three unused codes"

[[coverage.exclude]]
module = "npe_apb_slave"
text   = ["end else if (!acknowledge) begin"]
reason = "with the core clock at 0.833 ns, which every run applies, the acknowledge of the previous access falls within four core cycles and so within the one pclk cycle that a back-to-back access spends in DRAIN"
