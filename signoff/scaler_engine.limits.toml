# Specification limits of the engine's top level
kind = "block"
kit = "ihp-sg13g2"
# Planned cells of the top's own logic: the estimate of about 11,000 instances
cells = 11000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10.0

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Video in: capture sits across the die
[[timing.port]]
name = "vin*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Video out: the compositor is adjacent
[[timing.port]]
name = "vout*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Register port on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Four channels at one pixel per cycle each
[[goal]]
figure = "bench_mpixel_per_s"
min = 400.0

# Outline at RTL freeze: four partitions at 52% utilization, channels of 40 um at most
[[goal]]
figure = "die_area_um2"
max = 7559000.0
