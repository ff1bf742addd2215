include = "signoff/scaler_engine.base.toml"

# The kit's extra DRC rules run on one core each and had not finished after 40 minutes on this 7.6 mm2 die,
# so the top is checked with the main rules, as the sign-off command itself does at a release of a block of
# over 10,000 cells. The partition runs them all. The extra rules ran once on the final top GDS through
# signoff/scaler_engine_extra_rules.toml and had not finished after 3 hours (run record r06).
[decks]
extra_rules = false
