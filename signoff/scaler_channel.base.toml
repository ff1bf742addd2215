# Checks of the channel partition that every layout of it shares
include = ["signoff/scaler_channel.limits.toml", "signoff/scaler_channel.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/scaler_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scaler_channel.shift.sdc"]

# Partition port budgets, derived in the floorplan document from the band
# registers that face the pins
[[timing.port]]
name = "*"
input_ns = [-0.3, 1.0]
output_ns = [-0.3, 1.0]
driver = "sg13g2_buf_2"
load_ff = 40
