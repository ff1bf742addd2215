include = ["signoff/scaler_engine.base.toml", "signoff/scaler_engine.layout.toml"]
name = "scaler_engine"
# The extra rules run on one core for hours on this die. Patience multiplies every tool's time-out, so that
# the run ends on its own and not on the time-out.
patience = 10

# The top's GDS under the kit's extra DRC rules as well, run alone with --only drc
[decks]
extra_rules = true
