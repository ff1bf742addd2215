# The 2x2 derivative: the base's top laid out again for a slot of 2,250 x 3,400 um, the four base partitions
# in two rows of two with the band between them, in build/2x2/. The partition is the base's, taken as a hard
# macro from the base's own build, and the top starts from the base's synthesized netlist. The derivative's
# settings and stage scripts lie in flow/2x2/, chosen by variables that the base and the grade leave at their
# defaults.

TWO_BY_TWO := $(BUILD)/2x2
TWO_BY_TWO_ENGINE := $(TWO_BY_TWO)/scaler_engine
TWO_BY_TWO_CONFIG := signoff/scaler_engine_2x2.toml

TWO_BY_TWO_FLAGS = ENGINE=$(TWO_BY_TWO_ENGINE) ENGINE_NETLIST=$(ENGINE)/synth/synth.v \
  ENGINE_STAGES=flow/2x2/scaler_engine \
  ENGINE_SETTINGS_FILES="flow/scaler_engine/settings.tcl flow/2x2/scaler_engine/settings.tcl" \
  ENGINE_VIEWS=$(VIEWS) ENGINE_PARTITION_GDS=$(CHANNEL)/final.gds

# The base partition's files that the derivative takes, as sign-off names them
TWO_BY_TWO_PARTITION_FILES = $(VIEWS)/scaler_channel.lef \
  $(patsubst %,$(VIEWS)/scaler_channel_%.lib,$(VIEW_CORNERS)) $(CHANNEL)/final.gds

.PHONY: engine-2x2 signoff-2x2 own-checks-2x2 handoff-2x2 pictures-2x2 budgets-2x2 feed-points-2x2 drc-extra-2x2 \
  clock-climb-2x2 clock-input-2x2

ifeq ($(filter $(TWO_BY_TWO)/%,$(ENGINE)),)
engine-2x2: $(ENGINE)/synth/synth.v $(CHANNEL)/final.gds
	$(MAKE) --no-print-directory views-channel
	$(MAKE) --no-print-directory $(TWO_BY_TWO_FLAGS) engine
	sha256sum $(TWO_BY_TWO_PARTITION_FILES) > $(TWO_BY_TWO_ENGINE)/partition.sha256

# Any target of the derivative's layout, as 2x2/TARGET (2x2/place-engine, 2x2/groute-engine)
2x2/%: $(ENGINE)/synth/synth.v $(CHANNEL)/final.gds
	$(MAKE) --no-print-directory views-channel
	$(MAKE) --no-print-directory $(TWO_BY_TWO_FLAGS) $*
endif

# Sign-off of the derivative's top by the sign-off command, then its own checks. The partition's run is the
# base's, which must have passed first, since the top's levels check reads it.
signoff-2x2:
	$(MAKE) --no-print-directory engine-2x2
	@failed=""; open=""; \
	signoff run $(TWO_BY_TWO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/scaler_engine_2x2 2>&1 \
	  | tee $(BUILD)/scaler_engine_2x2.log || failed="$$failed scaler_engine_2x2"; \
	grep -q '^SIGNOFF OPEN' <<< "$$(tail -1 $(BUILD)/scaler_engine_2x2.log)" && open="$$open scaler_engine_2x2"; \
	$(call verdicts,own-checks-2x2); \
	if [ -n "$$failed" ]; then echo "signoff-2x2: FAIL:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff-2x2: OPEN in signoff/pending:$$open"; exit 0; fi; \
	echo "signoff-2x2: PASS at the top and in the own checks"

# The own checks read the derivative's top with the base partition's layout and sign-off run. The spare
# check judges the top alone, since the partition's spares and their open item are the base's.
TWO_BY_TWO_CHECKS = CHECKS_OUT=$(BUILD)/checks/2x2 CHANNEL_OUT=$(CHANNEL) ENGINE_OUT=$(TWO_BY_TWO_ENGINE) \
  ENGINE_GDS_OUT=$(TWO_BY_TWO_ENGINE)/final.gds \
  CHANNEL_SIGNOFF_NAME=scaler_channel ENGINE_SIGNOFF_NAME=scaler_engine_2x2 CHECK_SUFFIX=_2x2 SPARE_LEVELS=engine \
  OWN_CHECKS="$(OWN_CHECKS) check-partition-files-2x2 check-feed-points-2x2 check-floorplan-2x2 check-merged-2x2 band-2x2 clock-climb-2x2"

own-checks-2x2:
	$(MAKE) --no-print-directory own-checks $(TWO_BY_TWO_CHECKS)

.PHONY: check-partition-files-2x2 check-feed-points-2x2 check-feed-points check-feed-points-fails review-checks-2x2 \
  check-merged-2x2 check-merged-fails
check-partition-files-2x2:
	$(call own_check,partition_files,python3 scripts/partition_files.py $(TWO_BY_TWO_CONFIG) signoff/scaler_engine.layout.toml \
	  $(SIGNOFF_OUT)/scaler_channel/report.json $(TWO_BY_TWO_ENGINE)/partition.sha256)

# The merged GDS places and turns each partition as the DEF does, with its pin labels inside the abstract's pins
MERGED_PARTITIONS = $(PYTHON_EXE) scripts/merged_partitions.py $(TWO_BY_TWO_ENGINE)/final.gds
check-merged-2x2:
	$(call own_check,merged_partitions,$(MERGED_PARTITIONS) $(TWO_BY_TWO_ENGINE)/final.def $(VIEWS)/scaler_channel.lef)

# The same check must fail on a copy of the DEF that turns u_channel2 back to R0
check-merged-fails:
	@mkdir -p $(TWO_BY_TWO)/merged_fails
	@sed '/^COMPONENTS/,/^END COMPONENTS/s/\(- u_channel2 scaler_channel .*\) FS ;/\1 N ;/' $(TWO_BY_TWO_ENGINE)/final.def \
	  > $(TWO_BY_TWO)/merged_fails/final.def
	@status=0; $(MERGED_PARTITIONS) $(TWO_BY_TWO)/merged_fails/final.def $(VIEWS)/scaler_channel.lef \
	  > $(TWO_BY_TWO)/merged_fails/check.log 2>&1 || status=$$?; cat $(TWO_BY_TWO)/merged_fails/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^merged_partitions: FAIL, .*u_channel2 (N ' $(TWO_BY_TWO)/merged_fails/check.log; then \
	    echo "merged_fails: PASS, the check fails on a DEF that turns u_channel2 to R0"; \
	  else echo "merged_fails: FAIL, the check passed or broke (exit $$status)"; exit 1; fi

# Feed points of each die against its configuration: the base's and the grade's share theirs
check-feed-points-2x2:
	$(call own_check,feed_points,python3 scripts/feed_points.py $(TWO_BY_TWO_ENGINE)/final.def --check signoff/scaler_engine_2x2.power.toml)

check-feed-points:
	python3 scripts/feed_points.py $(ENGINE)/final.def --check signoff/scaler_engine.power.toml
	python3 scripts/feed_points.py $(G120)/scaler_engine/final.def --check signoff/scaler_engine.power.toml
	python3 scripts/feed_points.py $(TWO_BY_TWO_ENGINE)/final.def --check signoff/scaler_engine_2x2.power.toml

# The base's feed points must fail on the derivative's die
check-feed-points-fails:
	@status=0; python3 scripts/feed_points.py $(TWO_BY_TWO_ENGINE)/final.def --check signoff/scaler_engine.power.toml \
	  > $(TWO_BY_TWO)/feed_points_fails.log 2>&1 || status=$$?; cat $(TWO_BY_TWO)/feed_points_fails.log; \
	  if [ $$status -eq 1 ] && grep -q '^feed_points: FAIL' $(TWO_BY_TWO)/feed_points_fails.log; then \
	    echo "feed_points_fails: PASS, the base's feed points fail on the derivative's die"; \
	  else echo "feed_points_fails: FAIL, the check passed or broke (exit $$status)"; exit 1; fi

# The derivative's feed points, written from its routed top into its sign-off configuration's power table
feed-points-2x2:
	python3 scripts/feed_points.py $(TWO_BY_TWO_ENGINE)/final.def --write signoff/scaler_engine_2x2.power.toml \
	  --comment "$$(sed -n '1,3s/^# //p' signoff/scaler_engine_2x2.power.toml)"

# The checks that the derivative's plan review asked of the base and the grade: the base's floorplan check tests
# the clock pin in both coordinates and fails on a pin moved along the west edge, each die's feed points are its
# own, and the merged-GDS check fails on a partition turned otherwise than the GDS has it
review-checks-2x2:
	@failed=""; \
	for check in check-floorplan-engine check-floorplan-clock-fails check-feed-points check-feed-points-fails check-merged-fails; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "review-checks-2x2: FAIL:$$failed"; exit 1; fi; \
	echo "review-checks-2x2: PASS"

# Hand-off views of the derivative, in build/2x2/handoff/: its own top's views and constraints beside the base
# partition's
handoff-2x2:
	$(MAKE) --no-print-directory $(TWO_BY_TWO_FLAGS) HANDOFF=$(TWO_BY_TWO)/handoff \
	  HANDOFF_ENGINE_GDS=$(TWO_BY_TWO_ENGINE)/final.gds TOP_VIEWS=$(TWO_BY_TWO_ENGINE)/views handoff

# Partition port budgets as the derivative's routed top gives them, beside the base's
budgets-2x2: $(TWO_BY_TWO_ENGINE)/final.gds
	$(call partition_budgets,$(TWO_BY_TWO_ENGINE),$(VIEWS),$(ENGINE_SDC),$(BUILD)/platform,$(TWO_BY_TWO)/budgets)

# The core clock's climb from the corner pin to each partition's clock pin, on the scaled wires of the budgets
clock-climb-2x2: budgets-2x2
	@mkdir -p $(TWO_BY_TWO)/clock_climb
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  PLATFORM_DIR=$(PLATFORM) CLIMB_VIEWS=$(abspath $(VIEWS)) CLIMB_CORNER=$$corner \
	    CLIMB_DEF=$(abspath $(TWO_BY_TWO_ENGINE))/final.def CLIMB_SPEF=$(abspath $(TWO_BY_TWO))/budgets/engine_$$corner.spef \
	    CLIMB_SDC=$(ROOT)/$(ENGINE_SDC) $(HANDOFF_OPENROAD_RUN) $(ROOT)/scripts/clock_climb.tcl \
	    > $(TWO_BY_TWO)/clock_climb/$$corner.log 2>&1 || { grep -v '^\[INFO' $(TWO_BY_TWO)/clock_climb/$$corner.log | tail -5; exit 1; }; \
	  grep -E '^clock_climb: .*(u_channel0|u_channel3)/clk_core' $(TWO_BY_TWO)/clock_climb/$$corner.log; \
	  grep -q '^clock_climb: PASS' $(TWO_BY_TWO)/clock_climb/$$corner.log || exit 1; \
	done; echo "clock_climb: PASS, both corners traced ($(TWO_BY_TWO)/clock_climb)"

# The core clock pin's load, and the weakest chip driver on it that keeps the derivative within its clock limits:
# the routed top, flat, with sign-off's parasitics of both levels, a session for each corner and layout
CLOCK_INPUT_OUT ?= $(TWO_BY_TWO)/clock_input
CLOCK_INPUT_DRIVERS ?= sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
CLOCK_INPUT_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM) ENGINE_NETLIST=$(TWO_BY_TWO_ENGINE)/final.v \
  CHANNEL_NETLIST=$(CHANNEL)/final.v ENGINE_SDC=$(CHECK_ENGINE_SDC) CHECK_PERIOD=$(CHECK_PERIOD) \
  ENGINE_SIGNOFF=$(SIGNOFF_OUT)/scaler_engine_2x2 ENGINE_NAME=scaler_engine_2x2 \
  CHANNEL_SIGNOFF=$(SIGNOFF_OUT)/scaler_channel CHANNEL_NAME=scaler_channel \
  TOP_LIBERTY=$(TWO_BY_TWO)/handoff/scaler_engine TOP_VIEW_WIRES=$(TWO_BY_TWO_ENGINE)/views \
  ENGINE_DEF=$(TWO_BY_TWO_ENGINE)/final.def BASE_DEF=$(ENGINE)/final.def PARTITION_LEF=$(VIEWS)/scaler_channel.lef \
  CLOCK_INPUT_OUT=$(CLOCK_INPUT_OUT) CLOCK_INPUT_DRIVERS="$(CLOCK_INPUT_DRIVERS)"

clock-input-2x2:
	@mkdir -p $(CLOCK_INPUT_OUT)
	@status=0; $(CLOCK_INPUT_ENV) $(call PNR_RUN,scripts/clock_input.tcl,$(CLOCK_INPUT_OUT)/clock_input.run.log) \
	  > $(CLOCK_INPUT_OUT)/clock_input.log 2>&1 || status=$$?; \
	  grep '^clock_input:' $(CLOCK_INPUT_OUT)/clock_input.log || tail -20 $(CLOCK_INPUT_OUT)/clock_input.log; \
	  [ $$status -eq 0 ] && grep -q '^clock_input: PASS' $(CLOCK_INPUT_OUT)/clock_input.log

# Longest routed nets of the base's top and the derivative's, for the integration notes' comparison
.PHONY: net-lengths-2x2
net-lengths-2x2: $(TWO_BY_TWO_ENGINE)/final.gds
	@for top in $(ENGINE) $(TWO_BY_TWO_ENGINE); do \
	  echo "$$top:"; \
	  PLATFORM_DIR=$(PLATFORM) DEF=$$top/final.def PARTITION_LEF=$(VIEWS)/scaler_channel.lef \
	    $(HANDOFF_OPENROAD_RUN) scripts/net_lengths.tcl > $$top/net_lengths.log 2>&1 \
	    || { tail -5 $$top/net_lengths.log; exit 1; }; \
	  grep '^net_lengths:' $$top/net_lengths.log; \
	done

# The derivative's top under the kit's extra DRC rules, about 35 minutes on one core: run apart from make signoff
drc-extra-2x2:
	signoff run signoff/scaler_engine_2x2_extra_rules.toml -j $(THREADS) --only drc --out $(SIGNOFF_OUT)/scaler_engine_2x2.extra_rules

# Picture of the derivative's routed top, beside the base's
pictures-2x2: doc/images/scaler_engine_2x2.png

doc/images/scaler_engine_2x2.png: $(TWO_BY_TWO_ENGINE)/final.gds $(CHANNEL)/final.gds scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py engine $(TWO_BY_TWO_ENGINE)/final.def --partition-def $(CHANNEL)/final.def \
	  --lef $(PICTURE_LEFS) $(VIEWS)/scaler_channel.lef \
	  --pin-group vin "video in" --pin-group vout "video out" --pin-group reg_ "register port" \
	  --pin-group clk_core clk_core --png $@
