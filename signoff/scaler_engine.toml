include = ["signoff/scaler_engine.base.toml", "signoff/scaler_engine.layout.toml"]

# The kit's extra DRC rules run on one core for about 35 minutes on this die, longer than the rest of the
# top's run, so the release run checks the top with the main rules, as the sign-off command itself does at a
# release of a block of over 10,000 cells. The partition runs them all. make drc-extra-engine runs them on
# the top apart, with signoff/scaler_engine_extra_rules.toml (run record r08).
[decks]
extra_rules = false
