# The 120 MHz grade's top GDS under the kit's extra DRC rules as well, run alone with --only drc; the design and
# files are those of the grade's configuration (scaler_engine_g120.toml), which runs the main rules only
include = ["signoff/scaler_engine.limits.toml", "signoff/scaler_engine.common.toml", "signoff/scaler_engine.power.toml"]
name = "scaler_engine_g120"
design = "build/g120/designs/scaler_engine.json"
# The extra rules run on one core for over half an hour on this die. Patience multiplies every tool's time-out,
# so that the run ends on its own and not on the time-out.
patience = 10

[files]
synth = "build/g120/scaler_engine/synth.v"
def = "build/g120/scaler_engine/final.def"
gds = "build/g120/scaler_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g120/scaler_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scaler_engine.shift.sdc"]

# The grade's channel partition, black box when its own whole run passed DRC on the same GDS
[[macro]]
name = "scaler_channel"
lef = "build/g120/scaler_channel/views/scaler_channel.lef"
gds = "build/g120/scaler_channel/final.gds"
lib = { slow = "build/g120/scaler_channel/views/scaler_channel_slow_1p08V_125C.lib", typical = "build/g120/scaler_channel/views/scaler_channel_typ_1p20V_25C.lib", fast = "build/g120/scaler_channel/views/scaler_channel_fast_1p32V_m40C.lib" }
report = "build/signoff/scaler_channel_g120/report.json"

[decks]
extra_rules = true
