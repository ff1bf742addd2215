# Release 1.2: the top of release 1.1 with the changed channel partition. The top's own database is release 1.1's
# file, so it has no frozen table; its GDS is merged again with the changed partition's.
include = "signoff/scaler_engine.base.toml"
name = "scaler_engine"
design = "build/eco/sof_line_error/scaler_engine.json"

[files]
synth = "build/eco/sof_line_error/scaler_engine/synth.v"
def = "build/scaler_engine/final.def"
gds = "build/scaler_engine/eco/sof_line_error/final.gds"

# The changed channel partition
[[macro]]
name = "scaler_channel"
lef = "build/scaler_channel/eco/sof_line_error/views/scaler_channel.lef"
gds = "build/scaler_channel/eco/sof_line_error/final.gds"
lib = { slow = "build/scaler_channel/eco/sof_line_error/views/scaler_channel_slow_1p08V_125C.lib", typical = "build/scaler_channel/eco/sof_line_error/views/scaler_channel_typ_1p20V_25C.lib", fast = "build/scaler_channel/eco/sof_line_error/views/scaler_channel_fast_1p32V_m40C.lib" }

# The top's own shapes are release 1.1's, whose run with the extra rules counted no violation (run record r08),
# and the partition's run checks all rules, so the top runs the main rules as in release 1.1
[decks]
extra_rules = false
