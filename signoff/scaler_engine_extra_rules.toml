include = "signoff/scaler_engine.base.toml"
name = "scaler_engine"
# The extra rules run on one core and take over an hour here
patience = 4

# The top's GDS under the kit's extra DRC rules as well, run alone with --only drc
[decks]
extra_rules = true
