# Floorplan checks and band figures of the engine top and its 2x2 derivative.

FLOORPLAN_ENGINE_DEF ?= $(ENGINE)/final.def
FLOORPLAN_2X2_DEF ?= $(TWO_BY_TWO_ENGINE)/final.def
BAND_ENGINE_DEF ?= $(ENGINE)/final.def
BAND_2X2_DEF ?= $(TWO_BY_TWO_ENGINE)/final.def

.PHONY: check-floorplan-channel check-floorplan-engine check-floorplan-2x2 check-floorplan-clock-fails band-engine band-2x2

# Placed partition against the floorplan, scan and layer settings
check-floorplan-channel:
	$(call own_check,floorplan_channel,DEF=$(CHANNEL)/3_place.def BLOCK=scaler_channel SETTINGS=flow/scaler_channel/settings.tcl \
	  LEF="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)" \
	  $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit scripts/check_floorplan.tcl)

# Top against its floorplan, pins, chains and layers
FLOORPLAN_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef) $(VIEWS)/scaler_channel.lef
FLOORPLAN_ENV = FLOW_BLOCK_VIEWS=$(abspath $(VIEWS)) LEF="$(FLOORPLAN_LEFS)" BLOCK=scaler_engine
FLOORPLAN_RUN = $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit scripts/check_floorplan.tcl

check-floorplan-engine:
	$(call own_check,floorplan_engine,$(FLOORPLAN_ENV) DEF=$(FLOORPLAN_ENGINE_DEF) \
	  SETTINGS=flow/scaler_engine/settings.tcl $(FLOORPLAN_RUN))

check-floorplan-2x2:
	$(call own_check,floorplan,$(FLOORPLAN_ENV) DEF=$(FLOORPLAN_2X2_DEF) \
	  SETTINGS="flow/scaler_engine/settings.tcl flow/2x2/scaler_engine/settings.tcl" $(FLOORPLAN_RUN))

# The top check on a copy of the base top whose clk_core is moved up the west edge to y = 800 um. Its x stays
# within 100 um of the corner, so only the test of y can catch it. The check must name that clk_core fault on
# the copy and leave the pins of the source alone.
FLOORPLAN_CLOCK_SOURCE ?= $(ENGINE)/final.def
FLOORPLAN_CLOCK_Y ?= 800
FLOORPLAN_CLOCK_OUT = $(CHECKS_OUT)/floorplan_clock
FLOORPLAN_CLOCK_TESTED ?= $(FLOORPLAN_CLOCK_OUT)/moved.def

check-floorplan-clock-fails:
	@test -s $(FLOORPLAN_CLOCK_SOURCE) || { echo "floorplan_clock_fails: FAIL, no layout $(FLOORPLAN_CLOCK_SOURCE)"; exit 1; }
	@mkdir -p $(FLOORPLAN_CLOCK_OUT)
	@awk -v y=$(FLOORPLAN_CLOCK_Y) ' \
	  /^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	  /^PINS / { pins = 1 } \
	  /^END PINS/ { pins = 0 } \
	  pins && /^ *- / { pin = ($$2 == "clk_core") } \
	  pin && / LAYER / { west = -$$5 } \
	  pin && /\+ (FIXED|PLACED) \(/ { moved += sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " west " " int(y * unit) " )"); pin = 0 } \
	  { print } \
	  END { exit moved != 1 || !unit }' $(FLOORPLAN_CLOCK_SOURCE) > $(FLOORPLAN_CLOCK_OUT)/moved.def \
	  || { echo "floorplan_clock_fails: FAIL, clk_core not found in the pins of $(FLOORPLAN_CLOCK_SOURCE)"; exit 1; }
	@source_status=0; tested_status=0; \
	$(FLOORPLAN_ENV) DEF=$(FLOORPLAN_CLOCK_SOURCE) SETTINGS=flow/scaler_engine/settings.tcl $(FLOORPLAN_RUN) \
	  > $(FLOORPLAN_CLOCK_OUT)/source.log 2>&1 || source_status=$$?; \
	$(FLOORPLAN_ENV) DEF=$(FLOORPLAN_CLOCK_TESTED) SETTINGS=flow/scaler_engine/settings.tcl $(FLOORPLAN_RUN) \
	  > $(FLOORPLAN_CLOCK_OUT)/tested.log 2>&1 || tested_status=$$?; \
	source_pins=$$(grep '^check_floorplan: pin-sides: ' $(FLOORPLAN_CLOCK_OUT)/source.log); \
	tested_verdict=$$(grep -E '^check_floorplan: (PASS|FAIL)' $(FLOORPLAN_CLOCK_OUT)/tested.log | tail -1); \
	fault=$$(grep '^check_floorplan: pin-sides: FAIL' $(FLOORPLAN_CLOCK_OUT)/tested.log \
	  | grep -o 'clk_core ([^)]*southwest corner in y)'); \
	if ! grep -q ': ok,' <<< "$$source_pins"; then \
	  echo "floorplan_clock_fails: FAIL, the pins of the source $(FLOORPLAN_CLOCK_SOURCE) do not pass (exit $$source_status, $${source_pins:-no pin-sides line})"; exit 1; \
	elif [ $$tested_status -ne 1 ] || [ -z "$$fault" ] || ! grep -q ': FAIL' <<< "$$tested_verdict"; then \
	  echo "floorplan_clock_fails: FAIL, the check did not fail clk_core on $(FLOORPLAN_CLOCK_TESTED) (exit $$tested_status, $${tested_verdict:-no verdict})"; exit 1; \
	else \
	  echo "floorplan_clock_fails: PASS, the check failed $(FLOORPLAN_CLOCK_TESTED) on $$fault and passed the pins of the source"; \
	fi

# Fill of the band, its sections, the partitions' pin access and the wires across each channel.
# $(call band_report,NAME,DEF)
define band_report
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	PLATFORM_DIR=$(PLATFORM) ENGINE_DEF=$(2) PARTITION_LEF=$(VIEWS)/scaler_channel.lef \
	  $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit scripts/band_utilization.tcl \
	  > $(CHECKS_OUT)/$(1).log 2>&1 || status=$$?; \
	grep '^band_utilization: ' $(CHECKS_OUT)/$(1).log | grep -v '^band_utilization: \(measured\|FAIL\),'; \
	summary=$$(grep '^band_utilization: measured, ' $(CHECKS_OUT)/$(1).log | tail -1); \
	if [ $$status -eq 0 ] && [ -n "$$summary" ]; then \
	  echo "$(1): PASS, $${summary#band_utilization: measured, }"; \
	else \
	  reason=$$(grep '^band_utilization: FAIL, ' $(CHECKS_OUT)/$(1).log | tail -1); \
	  reason=$${reason#band_utilization: FAIL, }; \
	  echo "$(1): FAIL, $${reason:-the script gave no figures} (exit $$status, log $(CHECKS_OUT)/$(1).log)"; \
	  exit 1; \
	fi
endef

band-engine:
	$(call band_report,band_engine,$(BAND_ENGINE_DEF))

band-2x2:
	$(call band_report,band_2x2,$(BAND_2X2_DEF))
