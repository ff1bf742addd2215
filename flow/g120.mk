# The 120 MHz grade: the RTL laid out again from synthesis at an 8.333 ns core clock, in build/g120/,
# with the base's outlines and pins. Its constraints, settings and own stage scripts lie in constraints/g120/ and
# flow/g120/. The base's stage inputs stay as they are, since every grade file is chosen by a variable that the
# base leaves at its default.

G120 := $(BUILD)/g120
G120_PERIOD := 8.333

G120_FLAGS = BUILD=$(G120) \
  CHANNEL_SDC=constraints/g120/scaler_channel.func.sdc ENGINE_SDC=constraints/g120/scaler_engine.func.sdc \
  CHANNEL_STAGES=flow/g120/scaler_channel ENGINE_STAGES=flow/g120/scaler_engine \
  CHANNEL_SETTINGS_FILES="flow/scaler_channel/settings.tcl flow/g120/scaler_channel/settings.tcl" \
  ENGINE_SETTINGS_FILES="flow/scaler_engine/settings.tcl flow/g120/scaler_engine/settings.tcl" \
  FLOW_EXTRA_ENV="BASE_PINS_CHANNEL=$(ROOT)/$(CHANNEL)/1_floorplan.def BASE_PINS_ENGINE=$(ROOT)/$(ENGINE)/1_floorplan.def" \
  CHANNEL_FLOORPLAN_INPUTS="$(CHANNEL)/1_floorplan.def flow/g120/base_pins.tcl" \
  ENGINE_FLOORPLAN_INPUTS="$(ENGINE)/1_floorplan.def flow/g120/base_pins.tcl" \
  ENGINE_FINISH_INPUTS="constraints/g120/scaler_engine.func.sdc flow/scaler_engine/settings.tcl flow/g120/scaler_engine/settings.tcl flow/common/eco.tcl flow/scaler_engine/constraints.tcl flow/common/rc.tcl flow/common/layers.tcl flow/common/views.tcl"

.PHONY: g120 g120-channel g120-engine

ifeq ($(filter $(G120)/%,$(CHANNEL)),)
g120: g120-channel g120-engine

# The grade's pins are placed where the base's floorplans put them
g120-channel: $(CHANNEL)/1_floorplan.odb
	$(MAKE) --no-print-directory $(G120_FLAGS) channel

g120-engine: g120-channel $(ENGINE)/1_floorplan.odb
	$(MAKE) --no-print-directory $(G120_FLAGS) engine

# Any target of the grade's layout, as g120/TARGET (g120/place-channel, g120/groute-engine)
g120/%: $(CHANNEL)/1_floorplan.odb $(ENGINE)/1_floorplan.odb
	$(MAKE) --no-print-directory $(G120_FLAGS) $*
endif

# Design descriptions of the grade: the base's, with the core period, the grade's files and the same bench runs
G120_DESIGNS := $(G120)/designs/scaler_channel.json $(G120)/designs/scaler_engine.json

.PHONY: g120-designs
g120-designs:
	@mkdir -p $(G120)/designs
	@for level in scaler_channel scaler_engine; do \
	  python3 scripts/grade_designs.py designs/$$level.json $(G120_PERIOD) constraints/g120/$$level.func.sdc \
	    flow/g120/$$level/settings.tcl $(G120)/designs/$$level.json || exit 1; \
	done

# Sign-off of the grade: both levels by the sign-off command, the partition first, since the top's levels check
# reads its run, then the own checks on the grade's layouts and sign-off runs
G120_CHECKS = CHECKS_OUT=$(BUILD)/checks/g120 CHANNEL_OUT=$(G120)/scaler_channel ENGINE_OUT=$(G120)/scaler_engine \
  ENGINE_GDS_OUT=$(G120)/scaler_engine/final.gds \
  CHANNEL_SIGNOFF_NAME=scaler_channel_g120 ENGINE_SIGNOFF_NAME=scaler_engine_g120 CHECK_PERIOD=$(G120_PERIOD) \
  CHECK_ENGINE_SDC=constraints/g120/scaler_engine.func.sdc CHECK_SUFFIX=_g120

.PHONY: signoff-g120 own-checks-g120
signoff-g120:
	$(MAKE) --no-print-directory g120 g120-designs
	@failed=""; open=""; \
	for level in scaler_channel_g120 scaler_engine_g120; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level 2>&1 \
	    | tee $(BUILD)/$$level.log || failed="$$failed $$level"; \
	  grep -q '^SIGNOFF OPEN' <<< "$$(tail -1 $(BUILD)/$$level.log)" && open="$$open $$level"; \
	done; \
	$(call verdicts,own-checks-g120); \
	if [ -n "$$failed" ]; then echo "signoff-g120: FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff-g120: OPEN in signoff/pending:$$open"; exit 0; fi; \
	echo "signoff-g120: PASS at both levels and in the own checks"

own-checks-g120:
	$(MAKE) --no-print-directory own-checks $(G120_CHECKS)

# Hand-off views of the grade, in build/g120/handoff/, with the same model and constraint checks as the base's
.PHONY: handoff-g120
handoff-g120:
	$(MAKE) --no-print-directory $(G120_FLAGS) HANDOFF_CHANNEL=$(G120)/scaler_channel \
	  HANDOFF_CHANNEL_VIEWS=$(G120)/scaler_channel/views HANDOFF_ENGINE_GDS=$(G120)/scaler_engine/final.gds \
	  TOP_VIEWS=$(G120)/scaler_engine/views HANDOFF_CONSTRAINTS=constraints/g120 handoff

# Pictures of the grade's routed levels, beside the base's
.PHONY: pictures-g120
pictures-g120: doc/images/scaler_engine_g120.png doc/images/scaler_channel_g120.png

doc/images/scaler_engine_g120.png: $(G120)/scaler_engine/final.gds $(G120)/scaler_channel/final.gds scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py engine $(G120)/scaler_engine/final.def \
	  --partition-def $(G120)/scaler_channel/final.def --lef $(PICTURE_LEFS) $(G120)/scaler_channel/views/scaler_channel.lef \
	  --pin-group vin "video in" --pin-group vout "video out" --pin-group reg_ "register port" \
	  --pin-group clk_core clk_core --png $@

doc/images/scaler_channel_g120.png: $(G120)/scaler_channel/final.gds scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py partition $(G120)/scaler_channel/final.def --lef $(PICTURE_LEFS) --width 700 --png $@


# Partition port budgets as the grade's routed top gives them (the floorplan document's budget table)
.PHONY: g120-budgets
g120-budgets: $(G120)/scaler_engine/final.gds
	$(call partition_budgets,$(G120)/scaler_engine,$(G120)/scaler_channel/views,constraints/g120/scaler_engine.func.sdc,$(G120)/platform,$(G120)/budgets)
