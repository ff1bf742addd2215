# The 2x2 derivative's top GDS under the kit's extra DRC rules as well, run alone with --only drc; the rest is
# the derivative's configuration (scaler_engine_2x2.toml), which runs the main rules only
include = ["signoff/scaler_engine.limits.toml", "signoff/scaler_engine.common.toml", "signoff/scaler_engine_2x2.power.toml"]
name = "scaler_engine_2x2"
# The extra rules run on one core for over half an hour on this die. Patience multiplies every tool's time-out,
# so that the run ends on its own and not on the time-out.
patience = 10
design = "designs/scaler_engine.json"

[files]
synth = "build/2x2/scaler_engine/synth.v"
def = "build/2x2/scaler_engine/final.def"
gds = "build/2x2/scaler_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scaler_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scaler_engine.shift.sdc"]

# The base partition, unchanged, signed off by the base's partition run
[[macro]]
name = "scaler_channel"
lef = "build/scaler_channel/views/scaler_channel.lef"
gds = "build/scaler_channel/final.gds"
lib = { slow = "build/scaler_channel/views/scaler_channel_slow_1p08V_125C.lib", typical = "build/scaler_channel/views/scaler_channel_typ_1p20V_25C.lib", fast = "build/scaler_channel/views/scaler_channel_fast_1p32V_m40C.lib" }
report = "build/signoff/scaler_channel/report.json"

# The derivative's outline as frozen: 2,179.68 x 3,315.06 um
[[goal]]
figure = "die_area_um2"
max = 7225770.0

[decks]
extra_rules = true
