# Checks of the engine top that every layout of it shares
include = ["signoff/scaler_engine.limits.toml", "signoff/scaler_engine.common.toml", "signoff/scaler_engine.power.toml"]

[[mode]]
name = "func"
sdc = ["constraints/scaler_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scaler_engine.shift.sdc"]
