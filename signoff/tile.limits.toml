# Tile partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 124000

[limits]
ir_drop_pct = 0.5

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power for IR analysis
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram_256x128 = 6.0, fakeram7_64x28 = 1.0 }

# Outline fixed at RTL freeze by 63% utilization of the frozen scan netlist (193.86 x 223.56 um)
[[goal]]
figure = "die_area_um2"
min = 43300
max = 43340
