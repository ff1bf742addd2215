# Layout of the top, with the base partition
design = "designs/scaler_engine.json"

[files]
synth = "build/scaler_engine/synth.v"
def = "build/scaler_engine/final.def"
gds = "build/scaler_engine/final.gds"

# The hardened channel partition
[[macro]]
name = "scaler_channel"
lef = "build/scaler_channel/views/scaler_channel.lef"
gds = "build/scaler_channel/final.gds"
lib = { slow = "build/scaler_channel/views/scaler_channel_slow_1p08V_125C.lib", typical = "build/scaler_channel/views/scaler_channel_typ_1p20V_25C.lib", fast = "build/scaler_channel/views/scaler_channel_fast_1p32V_m40C.lib" }
