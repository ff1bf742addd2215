# Specification limits of the scaling channel partition
kind = "block"
kit = "ihp-sg13g2"
# Planned cells: the estimate of about 18,000 instances
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Outline at RTL freeze: 52% utilization over the placeable area
[[goal]]
figure = "die_area_um2"
max = 1561000.0
