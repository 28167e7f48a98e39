# Cluster top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.5

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Router ingress
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# Router egress
[[timing.port]]
name = "egress_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Step barrier
[[timing.port]]
name = "step_*"
modes = ["func"]
input_ns = [0.0, 0.458]
output_ns = [0.0, 0.458]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput from the sustained workload
[[goal]]
figure = "bench_updates_per_cycle"
min = 8.0

[[goal]]
figure = "bench_events_per_cycle"
min = 8.0
