# Layout of the channel partition, as the flow builds it
include = "signoff/scaler_channel.base.toml"
design = "designs/scaler_channel.json"

[files]
synth = "build/scaler_channel/synth.v"
def = "build/scaler_channel/final.def"
gds = "build/scaler_channel/final.gds"
