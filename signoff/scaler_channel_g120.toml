# The 120 MHz grade of the channel partition: the RTL laid out again at an 8.333 ns core clock, on the
# base's outline, macro placement and pin order
include = ["signoff/scaler_channel.limits.toml", "signoff/scaler_channel.common.toml"]
name = "scaler_channel_g120"
design = "build/g120/designs/scaler_channel.json"

[files]
synth = "build/g120/scaler_channel/synth.v"
def = "build/g120/scaler_channel/final.def"
gds = "build/g120/scaler_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g120/scaler_channel.func.sdc"]

# Shift runs at 40 ns in both grades, with the chain ends budgeted as in the functional mode
[[mode]]
name = "shift"
sdc = ["constraints/g120/scaler_channel.shift.sdc"]

# Port budgets of the grade in the functional mode, derived in the floorplan document from the routed top's
# paths at 8.333 ns; shift keeps the base's, with the chain ends' earliest arrivals as in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [-0.1, 4.9]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [-0.1, 1.0]
driver = "sg13g2_buf_2"
load_ff = 40

[[timing.port]]
name = "vin_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [-0.1, 6.1]

[[timing.port]]
name = "vout_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [-0.1, 4.9]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [-0.1, 6.9]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 6.1]
output_ns = [-0.1, 6.5]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [-0.2, 4.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.1, 6.5]

# The grade's own targets
[[goal]]
figure = "period_clk_core_ns"
max = 8.334
