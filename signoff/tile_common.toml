# ---------------------------------------------------------------
# tile_common.toml : tile sign-off settings of every release
# ---------------------------------------------------------------

# ===============================================================
# Port budgets
# ===============================================================

# The tile's own budgets, not locked: every port is registered inside and gets 500 ps outside
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ===============================================================
# Modes
# ===============================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tile_shift.sdc"]

# ===============================================================
# Macros
# ===============================================================

# The kit's fakeram models OR a write into the word; the project's models overwrite it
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
# Scan
# ===============================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"

# ===============================================================
# Allowed structure
# ===============================================================

[[allow]]
what   = "unread_input"
names  = ["event_data[31]", "event_data[30]", "event_data[63]", "event_data[62]",
          "event_data[95]", "event_data[94]", "event_data[127]", "event_data[126]"]
reason = "bits 31:30 of each event name the target tile, by which the spine has already routed it"
