# The 120 MHz grade of the engine top: the RTL laid out again at an 8.333 ns core clock on the grade's
# partition, with the base's outline, partition placement, pin order and power grid
include = ["signoff/scaler_engine.limits.toml", "signoff/scaler_engine.common.toml", "signoff/scaler_engine.power.toml"]
name = "scaler_engine_g120"
design = "build/g120/designs/scaler_engine.json"

[files]
synth = "build/g120/scaler_engine/synth.v"
def = "build/g120/scaler_engine/final.def"
gds = "build/g120/scaler_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g120/scaler_engine.func.sdc"]

# Shift runs at 40 ns in both grades
[[mode]]
name = "shift"
sdc = ["constraints/scaler_engine.shift.sdc"]

# The grade's channel partition, signed off in its own run
[[macro]]
name = "scaler_channel"
lef = "build/g120/scaler_channel/views/scaler_channel.lef"
gds = "build/g120/scaler_channel/final.gds"
lib = { slow = "build/g120/scaler_channel/views/scaler_channel_slow_1p08V_125C.lib", typical = "build/g120/scaler_channel/views/scaler_channel_typ_1p20V_25C.lib", fast = "build/g120/scaler_channel/views/scaler_channel_fast_1p32V_m40C.lib" }
report = "build/signoff/scaler_channel_g120/report.json"

# The grade's own targets: the core period, and 480 Mpixel/s from four channels at one pixel a cycle
[[goal]]
figure = "period_clk_core_ns"
max = 8.334

[[goal]]
figure = "bench_mpixel_per_s"
min = 480.0

# The kit's extra DRC rules take about 35 minutes on one core on this die, so the top runs the main rules, as the
# sign-off command does at a release of a block of over 10,000 cells; the partition runs them all
[decks]
extra_rules = false
