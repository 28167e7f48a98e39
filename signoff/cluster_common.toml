# ---------------------------------------------------------------
# cluster_common.toml : cluster sign-off shared by the release and its ECO
# ---------------------------------------------------------------

patience = 3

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
    ["M9", 31.250, 25.000],
    ["M9", 25.000, 25.000],
    ["M9", 31.250, 75.000],
    ["M9", 25.000, 75.000],
    ["M9", 31.250, 125.000],
    ["M9", 25.000, 125.000],
    ["M9", 31.250, 175.000],
    ["M9", 25.000, 175.000],
    ["M9", 31.250, 225.000],
    ["M9", 25.000, 225.000],
    ["M9", 31.250, 275.000],
    ["M9", 25.000, 275.000],
    ["M9", 31.250, 325.000],
    ["M9", 25.000, 325.000],
    ["M9", 31.250, 375.000],
    ["M9", 25.000, 375.000],
    ["M9", 31.250, 425.000],
    ["M9", 25.000, 425.000],
    ["M9", 81.250, 25.000],
    ["M9", 75.000, 25.000],
    ["M9", 68.750, 25.000],
    ["M9", 81.250, 75.000],
    ["M9", 75.000, 75.000],
    ["M9", 68.750, 75.000],
    ["M9", 81.250, 125.000],
    ["M9", 75.000, 125.000],
    ["M9", 68.750, 125.000],
    ["M9", 81.250, 175.000],
    ["M9", 75.000, 175.000],
    ["M9", 68.750, 175.000],
    ["M9", 81.250, 225.000],
    ["M9", 75.000, 225.000],
    ["M9", 68.750, 225.000],
    ["M9", 81.250, 275.000],
    ["M9", 75.000, 275.000],
    ["M9", 68.750, 275.000],
    ["M9", 81.250, 325.000],
    ["M9", 75.000, 325.000],
    ["M9", 68.750, 325.000],
    ["M9", 81.250, 375.000],
    ["M9", 75.000, 375.000],
    ["M9", 68.750, 375.000],
    ["M9", 81.250, 425.000],
    ["M9", 75.000, 425.000],
    ["M9", 68.750, 425.000],
    ["M9", 131.250, 25.000],
    ["M9", 125.000, 25.000],
    ["M9", 118.750, 25.000],
    ["M9", 131.250, 75.000],
    ["M9", 125.000, 75.000],
    ["M9", 118.750, 75.000],
    ["M9", 131.250, 125.000],
    ["M9", 125.000, 125.000],
    ["M9", 118.750, 125.000],
    ["M9", 131.250, 175.000],
    ["M9", 125.000, 175.000],
    ["M9", 118.750, 175.000],
    ["M9", 131.250, 225.000],
    ["M9", 125.000, 225.000],
    ["M9", 118.750, 225.000],
    ["M9", 131.250, 275.000],
    ["M9", 125.000, 275.000],
    ["M9", 118.750, 275.000],
    ["M9", 131.250, 325.000],
    ["M9", 125.000, 325.000],
    ["M9", 118.750, 325.000],
    ["M9", 131.250, 375.000],
    ["M9", 125.000, 375.000],
    ["M9", 118.750, 375.000],
    ["M9", 131.250, 425.000],
    ["M9", 125.000, 425.000],
    ["M9", 118.750, 425.000],
    ["M9", 181.250, 25.000],
    ["M9", 175.000, 25.000],
    ["M9", 168.750, 25.000],
    ["M9", 181.250, 75.000],
    ["M9", 175.000, 75.000],
    ["M9", 168.750, 75.000],
    ["M9", 181.250, 125.000],
    ["M9", 175.000, 125.000],
    ["M9", 168.750, 125.000],
    ["M9", 181.250, 175.000],
    ["M9", 175.000, 175.000],
    ["M9", 168.750, 175.000],
    ["M9", 181.250, 225.000],
    ["M9", 175.000, 225.000],
    ["M9", 168.750, 225.000],
    ["M9", 181.250, 275.000],
    ["M9", 175.000, 275.000],
    ["M9", 168.750, 275.000],
    ["M9", 181.250, 325.000],
    ["M9", 175.000, 325.000],
    ["M9", 168.750, 325.000],
    ["M9", 181.250, 375.000],
    ["M9", 175.000, 375.000],
    ["M9", 168.750, 375.000],
    ["M9", 181.250, 425.000],
    ["M9", 175.000, 425.000],
    ["M9", 168.750, 425.000],
    ["M9", 231.250, 25.000],
    ["M9", 225.000, 25.000],
    ["M9", 218.750, 25.000],
    ["M9", 231.250, 75.000],
    ["M9", 225.000, 75.000],
    ["M9", 218.750, 75.000],
    ["M9", 231.250, 125.000],
    ["M9", 225.000, 125.000],
    ["M9", 218.750, 125.000],
    ["M9", 231.250, 175.000],
    ["M9", 225.000, 175.000],
    ["M9", 218.750, 175.000],
    ["M9", 231.250, 225.000],
    ["M9", 225.000, 225.000],
    ["M9", 218.750, 225.000],
    ["M9", 231.250, 275.000],
    ["M9", 225.000, 275.000],
    ["M9", 218.750, 275.000],
    ["M9", 231.250, 325.000],
    ["M9", 225.000, 325.000],
    ["M9", 218.750, 325.000],
    ["M9", 231.250, 375.000],
    ["M9", 225.000, 375.000],
    ["M9", 218.750, 375.000],
    ["M9", 231.250, 425.000],
    ["M9", 225.000, 425.000],
    ["M9", 218.750, 425.000],
    ["M9", 281.250, 25.000],
    ["M9", 275.000, 25.000],
    ["M9", 268.750, 25.000],
    ["M9", 281.250, 75.000],
    ["M9", 275.000, 75.000],
    ["M9", 268.750, 75.000],
    ["M9", 281.250, 125.000],
    ["M9", 275.000, 125.000],
    ["M9", 268.750, 125.000],
    ["M9", 281.250, 175.000],
    ["M9", 275.000, 175.000],
    ["M9", 268.750, 175.000],
    ["M9", 281.250, 225.000],
    ["M9", 275.000, 225.000],
    ["M9", 268.750, 225.000],
    ["M9", 281.250, 275.000],
    ["M9", 275.000, 275.000],
    ["M9", 268.750, 275.000],
    ["M9", 281.250, 325.000],
    ["M9", 275.000, 325.000],
    ["M9", 268.750, 325.000],
    ["M9", 281.250, 375.000],
    ["M9", 275.000, 375.000],
    ["M9", 268.750, 375.000],
    ["M9", 281.250, 425.000],
    ["M9", 275.000, 425.000],
    ["M9", 268.750, 425.000],
    ["M9", 331.250, 25.000],
    ["M9", 325.000, 25.000],
    ["M9", 318.750, 25.000],
    ["M9", 331.250, 75.000],
    ["M9", 325.000, 75.000],
    ["M9", 318.750, 75.000],
    ["M9", 331.250, 125.000],
    ["M9", 325.000, 125.000],
    ["M9", 318.750, 125.000],
    ["M9", 331.250, 175.000],
    ["M9", 325.000, 175.000],
    ["M9", 318.750, 175.000],
    ["M9", 331.250, 225.000],
    ["M9", 325.000, 225.000],
    ["M9", 318.750, 225.000],
    ["M9", 331.250, 275.000],
    ["M9", 325.000, 275.000],
    ["M9", 318.750, 275.000],
    ["M9", 331.250, 325.000],
    ["M9", 325.000, 325.000],
    ["M9", 318.750, 325.000],
    ["M9", 331.250, 375.000],
    ["M9", 325.000, 375.000],
    ["M9", 318.750, 375.000],
    ["M9", 331.250, 425.000],
    ["M9", 325.000, 425.000],
    ["M9", 318.750, 425.000],
    ["M9", 381.250, 25.000],
    ["M9", 375.000, 25.000],
    ["M9", 368.750, 25.000],
    ["M9", 381.250, 75.000],
    ["M9", 375.000, 75.000],
    ["M9", 368.750, 75.000],
    ["M9", 381.250, 125.000],
    ["M9", 375.000, 125.000],
    ["M9", 368.750, 125.000],
    ["M9", 381.250, 175.000],
    ["M9", 375.000, 175.000],
    ["M9", 368.750, 175.000],
    ["M9", 381.250, 225.000],
    ["M9", 375.000, 225.000],
    ["M9", 368.750, 225.000],
    ["M9", 381.250, 275.000],
    ["M9", 375.000, 275.000],
    ["M9", 368.750, 275.000],
    ["M9", 381.250, 325.000],
    ["M9", 375.000, 325.000],
    ["M9", 368.750, 325.000],
    ["M9", 381.250, 375.000],
    ["M9", 375.000, 375.000],
    ["M9", 368.750, 375.000],
    ["M9", 381.250, 425.000],
    ["M9", 375.000, 425.000],
    ["M9", 368.750, 425.000],
    ["M9", 431.250, 25.000],
    ["M9", 425.000, 25.000],
    ["M9", 418.750, 25.000],
    ["M9", 431.250, 75.000],
    ["M9", 425.000, 75.000],
    ["M9", 418.750, 75.000],
    ["M9", 431.250, 125.000],
    ["M9", 425.000, 125.000],
    ["M9", 418.750, 125.000],
    ["M9", 431.250, 175.000],
    ["M9", 425.000, 175.000],
    ["M9", 418.750, 175.000],
    ["M9", 431.250, 225.000],
    ["M9", 425.000, 225.000],
    ["M9", 418.750, 225.000],
    ["M9", 431.250, 275.000],
    ["M9", 425.000, 275.000],
    ["M9", 418.750, 275.000],
    ["M9", 431.250, 325.000],
    ["M9", 425.000, 325.000],
    ["M9", 418.750, 325.000],
    ["M9", 431.250, 375.000],
    ["M9", 425.000, 375.000],
    ["M9", 418.750, 375.000],
    ["M9", 431.250, 425.000],
    ["M9", 425.000, 425.000],
    ["M9", 418.750, 425.000]
]
sources.VSS = [
    ["M9", 53.125, 50.000],
    ["M9", 46.875, 50.000],
    ["M9", 53.125, 100.000],
    ["M9", 46.875, 100.000],
    ["M9", 53.125, 150.000],
    ["M9", 46.875, 150.000],
    ["M9", 53.125, 200.000],
    ["M9", 46.875, 200.000],
    ["M9", 53.125, 250.000],
    ["M9", 46.875, 250.000],
    ["M9", 53.125, 300.000],
    ["M9", 46.875, 300.000],
    ["M9", 53.125, 350.000],
    ["M9", 46.875, 350.000],
    ["M9", 53.125, 400.000],
    ["M9", 46.875, 400.000],
    ["M9", 53.125, 450.000],
    ["M9", 46.875, 450.000],
    ["M9", 103.125, 50.000],
    ["M9", 96.875, 50.000],
    ["M9", 103.125, 100.000],
    ["M9", 96.875, 100.000],
    ["M9", 103.125, 150.000],
    ["M9", 96.875, 150.000],
    ["M9", 103.125, 200.000],
    ["M9", 96.875, 200.000],
    ["M9", 103.125, 250.000],
    ["M9", 96.875, 250.000],
    ["M9", 103.125, 300.000],
    ["M9", 96.875, 300.000],
    ["M9", 103.125, 350.000],
    ["M9", 96.875, 350.000],
    ["M9", 103.125, 400.000],
    ["M9", 96.875, 400.000],
    ["M9", 103.125, 450.000],
    ["M9", 96.875, 450.000],
    ["M9", 153.125, 50.000],
    ["M9", 146.875, 50.000],
    ["M9", 153.125, 100.000],
    ["M9", 146.875, 100.000],
    ["M9", 153.125, 150.000],
    ["M9", 146.875, 150.000],
    ["M9", 153.125, 200.000],
    ["M9", 146.875, 200.000],
    ["M9", 153.125, 250.000],
    ["M9", 146.875, 250.000],
    ["M9", 153.125, 300.000],
    ["M9", 146.875, 300.000],
    ["M9", 153.125, 350.000],
    ["M9", 146.875, 350.000],
    ["M9", 153.125, 400.000],
    ["M9", 146.875, 400.000],
    ["M9", 153.125, 450.000],
    ["M9", 146.875, 450.000],
    ["M9", 203.125, 50.000],
    ["M9", 196.875, 50.000],
    ["M9", 203.125, 100.000],
    ["M9", 196.875, 100.000],
    ["M9", 203.125, 150.000],
    ["M9", 196.875, 150.000],
    ["M9", 203.125, 200.000],
    ["M9", 196.875, 200.000],
    ["M9", 203.125, 250.000],
    ["M9", 196.875, 250.000],
    ["M9", 203.125, 300.000],
    ["M9", 196.875, 300.000],
    ["M9", 203.125, 350.000],
    ["M9", 196.875, 350.000],
    ["M9", 203.125, 400.000],
    ["M9", 196.875, 400.000],
    ["M9", 203.125, 450.000],
    ["M9", 196.875, 450.000],
    ["M9", 253.125, 50.000],
    ["M9", 246.875, 50.000],
    ["M9", 253.125, 100.000],
    ["M9", 246.875, 100.000],
    ["M9", 253.125, 150.000],
    ["M9", 246.875, 150.000],
    ["M9", 253.125, 200.000],
    ["M9", 246.875, 200.000],
    ["M9", 253.125, 250.000],
    ["M9", 246.875, 250.000],
    ["M9", 253.125, 300.000],
    ["M9", 246.875, 300.000],
    ["M9", 253.125, 350.000],
    ["M9", 246.875, 350.000],
    ["M9", 253.125, 400.000],
    ["M9", 246.875, 400.000],
    ["M9", 253.125, 450.000],
    ["M9", 246.875, 450.000],
    ["M9", 303.125, 50.000],
    ["M9", 296.875, 50.000],
    ["M9", 303.125, 100.000],
    ["M9", 296.875, 100.000],
    ["M9", 303.125, 150.000],
    ["M9", 296.875, 150.000],
    ["M9", 303.125, 200.000],
    ["M9", 296.875, 200.000],
    ["M9", 303.125, 250.000],
    ["M9", 296.875, 250.000],
    ["M9", 303.125, 300.000],
    ["M9", 296.875, 300.000],
    ["M9", 303.125, 350.000],
    ["M9", 296.875, 350.000],
    ["M9", 303.125, 400.000],
    ["M9", 296.875, 400.000],
    ["M9", 303.125, 450.000],
    ["M9", 296.875, 450.000],
    ["M9", 353.125, 50.000],
    ["M9", 346.875, 50.000],
    ["M9", 353.125, 100.000],
    ["M9", 346.875, 100.000],
    ["M9", 353.125, 150.000],
    ["M9", 346.875, 150.000],
    ["M9", 353.125, 200.000],
    ["M9", 346.875, 200.000],
    ["M9", 353.125, 250.000],
    ["M9", 346.875, 250.000],
    ["M9", 353.125, 300.000],
    ["M9", 346.875, 300.000],
    ["M9", 353.125, 350.000],
    ["M9", 346.875, 350.000],
    ["M9", 353.125, 400.000],
    ["M9", 346.875, 400.000],
    ["M9", 353.125, 450.000],
    ["M9", 346.875, 450.000],
    ["M9", 403.125, 50.000],
    ["M9", 396.875, 50.000],
    ["M9", 403.125, 100.000],
    ["M9", 396.875, 100.000],
    ["M9", 403.125, 150.000],
    ["M9", 396.875, 150.000],
    ["M9", 403.125, 200.000],
    ["M9", 396.875, 200.000],
    ["M9", 403.125, 250.000],
    ["M9", 396.875, 250.000],
    ["M9", 403.125, 300.000],
    ["M9", 396.875, 300.000],
    ["M9", 403.125, 350.000],
    ["M9", 396.875, 350.000],
    ["M9", 403.125, 400.000],
    ["M9", 396.875, 400.000],
    ["M9", 403.125, 450.000],
    ["M9", 396.875, 450.000]
]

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
