# Build of the video scaling and peaking engine: platform, synthesis, layout and hand-off views

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all setup synth-channel synth-engine place-channel groute-channel cts-channel route-channel finish-channel \
  views-channel channel clean FORCE

BUILD    := build
ROOT     := $(CURDIR)
PLATFORM := $(ROOT)/$(BUILD)/platform
FLOW_HOME ?= /opt/orfs/flow

MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Units that only the top holds; the rest of rtl/ belongs to the channel
ENGINE_UNITS := scaler_engine reg_port reg_crossing reg_file stream_router
ENGINE_RTL   ?= $(sort $(wildcard rtl/*.sv))
CHANNEL_RTL  ?= $(filter-out $(patsubst %,rtl/%.sv,$(ENGINE_UNITS)),$(ENGINE_RTL))

CHANNEL_SDC ?= constraints/scaler_channel.func.sdc
ENGINE_SDC  ?= constraints/scaler_engine.func.sdc

# Environment and floorplan inputs that a grade's own stages add
FLOW_EXTRA_ENV ?=
CHANNEL_FLOORPLAN_INPUTS ?=
ENGINE_FLOORPLAN_INPUTS ?=

# Settings and stage scripts of each level. A speed grade names its own folder, which holds its settings and any
# stage script of its own; a stage without one runs the level's.
CHANNEL_STAGES ?= flow/scaler_channel
ENGINE_STAGES  ?= flow/scaler_engine
CHANNEL_SETTINGS ?= $(CHANNEL_STAGES)/settings.tcl
ENGINE_SETTINGS  ?= $(ENGINE_STAGES)/settings.tcl
CHANNEL_SETTINGS_FILES ?= $(CHANNEL_SETTINGS)
ENGINE_SETTINGS_FILES  ?= $(ENGINE_SETTINGS)
channel_stage = $(firstword $(wildcard $(CHANNEL_STAGES)/$(1).tcl) flow/scaler_channel/$(1).tcl)
engine_stage = $(firstword $(wildcard $(ENGINE_STAGES)/$(1).tcl) flow/scaler_engine/$(1).tcl)

CHANNEL := $(BUILD)/scaler_channel
ENGINE  := $(BUILD)/scaler_engine

all: channel engine

# Inputs of a stage, by content: the file sums and the settings named, rewritten only when they change.
# $(call stage_inputs,FILES,SETTINGS)
define stage_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  $(ROOT)/|  |'; printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Platform
setup: $(BUILD)/platform.done

$(BUILD)/platform.inputs: FORCE
	$(call stage_inputs,flow/setup/platform.tcl,$(FLOW_HOME))

$(BUILD)/platform.done: $(BUILD)/platform.inputs
	tclsh flow/setup/platform.tcl $(FLOW_HOME)/platforms/ihp-sg13g2 $(PLATFORM)
	cp $< $@

# Synthesis: $(call synthesize,OUT,TOP,RTL,SDC,BLACKBOXES)
define synthesize
	@mkdir -p $(1)
	SYNTH_TOP=$(2) SYNTH_OUT=$(ROOT)/$(1) PLATFORM_DIR=$(PLATFORM) SYNTH_MACROS="$(MACROS)" \
	SYNTH_RTL="$(3)" SYNTH_SDC=$(4) SYNTH_BLACKBOXES="$(5)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(call SYNTH_RUN,$(1)/run.json) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	tclsh flow/common/cell_count.tcl $(1)/synth.v $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(1)/cell_count.rpt
	@head -14 $(1)/cell_count.rpt
endef

synth-channel: $(CHANNEL)/synth/synth.v
synth-engine: $(ENGINE)/synth/synth.v

$(CHANNEL)/synth.inputs: $(BUILD)/platform.done FORCE
	$(call stage_inputs,$(CHANNEL_RTL) $(CHANNEL_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/cell_count.tcl $(BUILD)/platform.done,$(SYNTH_DONT_USE) $(MACROS))

$(CHANNEL)/synth/synth.v: $(CHANNEL)/synth.inputs
	$(call synthesize,$(CHANNEL)/synth,scaler_channel,$(CHANNEL_RTL),$(CHANNEL_SDC))

# Sign-off reads the synthesized netlist beside the final layout
$(CHANNEL)/synth.v: $(CHANNEL)/synth/synth.v
	cp $< $@

# The channels are hardened blocks at the top
$(ENGINE)/synth.inputs: $(BUILD)/platform.done FORCE
	$(call stage_inputs,$(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/cell_count.tcl $(BUILD)/platform.done,$(SYNTH_DONT_USE) $(MACROS))

$(ENGINE)/synth/synth.v: $(ENGINE)/synth.inputs
	$(call synthesize,$(ENGINE)/synth,scaler_engine,$(ENGINE_RTL),$(ENGINE_SDC),scaler_channel)

# Layout stages of the channel: $(call layout,SCRIPT,LOG)
CHANNEL_FLOW := flow/common/views.tcl flow/common/rc.tcl flow/common/tracks.tcl flow/common/layers.tcl \
  flow/common/checks.tcl flow/common/geometry.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/clock_regions.tcl \
  $(CHANNEL_SETTINGS_FILES)
CHANNEL_ENV = PLATFORM_DIR=$(PLATFORM) FLOW_DIR=$(ROOT)/flow FLOW_SETTINGS=$(ROOT)/$(CHANNEL_SETTINGS) \
  FLOW_NETLIST=$(ROOT)/$(CHANNEL)/synth/synth.v FLOW_SDC=$(ROOT)/$(CHANNEL_SDC) FLOW_OUT=$(ROOT)/$(CHANNEL) $(FLOW_EXTRA_ENV)

define layout
	@mkdir -p $(CHANNEL)/logs
	$(CHANNEL_ENV) $(call PNR_RUN,$(ROOT)/$(1),$(ROOT)/$(CHANNEL)/logs/$(2).log) > /dev/null 2>&1 \
	  || { grep -v '^read ' $(CHANNEL)/logs/$(2).log | tail -30; exit 1; }
endef

# Pictures: $(call pictures,DEF,STEM,CONGESTION)
define pictures
	PLATFORM_DIR=$(PLATFORM) PICTURE_DEF=$(ROOT)/$(1) PICTURE_STEM=$(ROOT)/$(2) PICTURE_CONGESTION=$(3) \
	PICTURE_LAYERS=Metal2-Metal5 PICTURE_ADJUSTMENTS="Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15" \
	$(call PICTURE_RUN,$(ROOT)/flow/common/picture.tcl,$(2)_picture.log)
	@for image in $(2)_layout.png $(2)_density.png $(if $(filter 1,$(3)),$(2)_congestion.png); do \
	  test -s $$image || { echo "picture $$image was not written"; exit 1; }; done
endef

place-channel: $(CHANNEL)/3_place.odb

$(CHANNEL)/floorplan.inputs: $(CHANNEL)/synth/synth.v FORCE
	$(call stage_inputs,$(CHANNEL)/synth/synth.v $(CHANNEL_SDC) $(CHANNEL_FLOW) $(call channel_stage,floorplan) $(call channel_stage,pdn) tools/tools.mk $(BUILD)/platform.done $(CHANNEL_FLOORPLAN_INPUTS),$(MACROS))

$(CHANNEL)/1_floorplan.odb: $(CHANNEL)/floorplan.inputs
	$(call layout,$(call channel_stage,floorplan),1_floorplan)
	@grep '^floorplan:' $(CHANNEL)/logs/1_floorplan.log

$(CHANNEL)/place.inputs: $(CHANNEL)/1_floorplan.odb FORCE
	$(call stage_inputs,$(CHANNEL)/1_floorplan.def $(CHANNEL_SDC) $(CHANNEL_FLOW) $(call channel_stage,place) flow/common/picture.tcl tools/tools.mk)

$(CHANNEL)/3_place.odb: $(CHANNEL)/place.inputs
	$(call layout,$(call channel_stage,place),3_place)
	tclsh flow/common/cell_count.tcl $(CHANNEL)/3_place.v $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(CHANNEL)/3_place_cell_count.rpt
	$(call pictures,$(CHANNEL)/3_place.def,$(CHANNEL)/3_place,0)
	@grep -E '^(scan|utilization|macros checked|supplies checked):|^(worst slack|wns|tns)' $(CHANNEL)/logs/3_place.log

groute-channel: $(CHANNEL)/4_groute.odb

$(CHANNEL)/groute.inputs: $(CHANNEL)/3_place.odb FORCE
	$(call stage_inputs,$(CHANNEL)/3_place.def $(CHANNEL_SDC) $(CHANNEL_FLOW) $(call channel_stage,groute) flow/common/picture.tcl tools/tools.mk)

# Pictures are drawn from a congested route too, before the stage fails on it
$(CHANNEL)/4_groute.odb: $(CHANNEL)/groute.inputs
	@rm -f $(CHANNEL)/4_groute.failed
	$(call layout,$(call channel_stage,groute),4_groute) || touch $(CHANNEL)/4_groute.failed
	test -s $(CHANNEL)/4_groute.def
	$(call pictures,$(CHANNEL)/4_groute.def,$(CHANNEL)/4_groute,1)
	@grep -E '^(worst slack|wns|tns|global route)|Total  |GRT-9011' $(CHANNEL)/logs/4_groute.log
	@test ! -e $(CHANNEL)/4_groute.failed

cts-channel: $(CHANNEL)/5_cts.odb

$(CHANNEL)/cts.inputs: $(CHANNEL)/3_place.odb FORCE
	$(call stage_inputs,$(CHANNEL)/3_place.def $(CHANNEL_SDC) $(CHANNEL_FLOW) $(call channel_stage,cts) tools/tools.mk)

$(CHANNEL)/5_cts.odb: $(CHANNEL)/cts.inputs
	$(call layout,$(call channel_stage,cts),5_cts)
	@grep -E '^(clock arrival|hold cells|utilization|macros checked|supplies checked):?|^(worst slack|wns|tns)|CTS-0901' $(CHANNEL)/logs/5_cts.log

route-channel: $(CHANNEL)/6_route.odb

$(CHANNEL)/route.inputs: $(CHANNEL)/5_cts.odb FORCE
	$(call stage_inputs,$(CHANNEL)/5_cts.def $(CHANNEL_SDC) $(CHANNEL_FLOW) $(call channel_stage,route) tools/tools.mk)

$(CHANNEL)/6_route.odb: $(CHANNEL)/route.inputs
	$(call layout,$(call channel_stage,route),6_route)
	$(call pictures,$(CHANNEL)/6_route.def,$(CHANNEL)/6_route,0)
	@grep -E '^(route|hold cells|utilization):|ANT-000' $(CHANNEL)/logs/6_route.log

# Fill, final database, DEF and netlist, extracted timing, then the merged GDS
finish-channel: $(CHANNEL)/final.gds

$(CHANNEL)/finish.inputs: $(CHANNEL)/6_route.odb FORCE
	$(call stage_inputs,$(CHANNEL)/6_route.def $(CHANNEL_SDC) $(CHANNEL_FLOW) $(call channel_stage,finish) tools/tools.mk)

$(CHANNEL)/final.odb: $(CHANNEL)/finish.inputs
	$(call layout,$(call channel_stage,finish),final)
	@grep -E '^(clock arrival|hold cells|utilization|macros checked|supplies checked):?|^(worst slack|wns|tns)' $(CHANNEL)/logs/final.log

CHANNEL_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(patsubst %,$(PLATFORM)/lef/%.lef,$(MACROS))
CHANNEL_GDS  := $(PLATFORM)/gds/sg13g2_stdcell.gds $(patsubst %,$(PLATFORM)/gds/%.gds,$(MACROS))

$(CHANNEL)/gds.inputs: $(CHANNEL)/final.odb FORCE
	$(call stage_inputs,$(CHANNEL)/final.def $(CHANNEL)/synth/synth.v flow/common/gds.py tools/tools.mk)

$(CHANNEL)/final.gds: $(CHANNEL)/gds.inputs $(CHANNEL)/synth.v
	$(call GDS_RUN,$(ROOT)/flow/common/gds.py) $(CHANNEL)/final.def $@ $(PLATFORM)/sg13g2.map $(CHANNEL_LEFS) -- $(CHANNEL_GDS) \
	  > $(CHANNEL)/logs/gds.log 2>&1 || { tail -20 $(CHANNEL)/logs/gds.log; exit 1; }
	@cat $(CHANNEL)/logs/gds.log
	bash scripts/check_withdrawn.sh $(CHANNEL)/final.v $@

# Abstract and one timing model a corner, each corner in a session of its own
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
VIEWS := $(CHANNEL)/views

# The flow's extraction rules hold one process model. Sign-off times the slow corner on maximum and the fast one
# on minimum wires by scaling every capacitance of that nominal extraction, and resistance stays as extracted.
# The views take the same wires, by the SPEF's capacitance unit.
SIGNOFF_RC_SCALES := slow_1p08V_125C:maximum:1.12 typ_1p20V_25C:nominal:1.00 fast_1p32V_m40C:minimum:0.88
rc_scale = $(word 3,$(subst :, ,$(filter $(1):%,$(SIGNOFF_RC_SCALES))))

# $(call scaled_spef,NOMINAL,CORNER)
define scaled_spef
	awk -v scale=$(call rc_scale,$(2)) '!done && /^\*C_UNIT / { $$2 = $$2 * scale; done = 1 } { print } END { exit !done }' \
	  $(1) > $@
	@grep -m1 '^\*C_UNIT' $@
endef

views-channel: $(VIEWS)/scaler_channel.lef $(patsubst %,$(VIEWS)/scaler_channel_%.lib,$(VIEW_CORNERS))

# The views leave out the band's driving cells, and the scan enable stays free in them, so that the top
# times it into the partitions in shift mode
VIEW_SDC_DROPPED := -e '^set_driving_cell' -e '^set_case_analysis .*scan_en'

$(VIEWS)/views.inputs: $(CHANNEL)/final.odb FORCE
	$(call stage_inputs,$(CHANNEL)/final.def $(CHANNEL)/final.spef $(CHANNEL_SDC) $(CHANNEL_FLOW) $(call channel_stage,views) tools/tools.mk,$(VIEW_SDC_DROPPED) $(SIGNOFF_RC_SCALES))

.SECONDARY: $(patsubst %,$(VIEWS)/final_%.spef,$(VIEW_CORNERS))
$(VIEWS)/final_%.spef: $(VIEWS)/views.inputs
	$(call scaled_spef,$(CHANNEL)/final.spef,$*)

$(VIEWS)/scaler_channel.views.sdc: $(VIEWS)/views.inputs
	grep -v $(VIEW_SDC_DROPPED) $(CHANNEL_SDC) > $@
	@if grep -q 'scan_en' $@; then echo "views: scan_en is still constrained in $@"; exit 1; fi

$(VIEWS)/scaler_channel_%.lib: $(VIEWS)/scaler_channel.views.sdc $(VIEWS)/final_%.spef
	@mkdir -p $(CHANNEL)/logs
	$(CHANNEL_ENV) VIEW_CORNER=$* VIEW_OUT=$(ROOT)/$(VIEWS) VIEW_SDC=$(ROOT)/$< VIEW_SPEF=$(ROOT)/$(word 2,$^) $(if $(filter slow_1p08V_125C,$*),VIEW_ABSTRACT=1) \
	  $(call PNR_RUN,$(ROOT)/$(call channel_stage,views),$(ROOT)/$(CHANNEL)/logs/views_$*.log) > /dev/null 2>&1 \
	  || { grep -v '^read ' $(CHANNEL)/logs/views_$*.log | tail -30; exit 1; }
	test -s $@

$(VIEWS)/scaler_channel.lef: $(VIEWS)/scaler_channel_slow_1p08V_125C.lib
	test -s $@

channel: finish-channel views-channel

clean:
	rm -rf $(CHANNEL) $(ENGINE) $(BUILD)/platform $(BUILD)/platform.inputs $(BUILD)/platform.done

# Top level
include flow/scaler_engine/rules.mk

# Metal-only changes on the spare cells
include flow/eco.mk

# Hand-off views of both levels for chip integration
include flow/handoff.mk

# The 120 MHz grade
include flow/g120.mk

# The 2x2 derivative
include flow/2x2.mk

# Proofs that the surviving mutants read as equivalent are equivalent
.PHONY: prove-mutants
prove-mutants:
	$(MAKE) --no-print-directory -f tools/mutants.mk prove-mutants THREADS=$(THREADS)

# Pictures of the routed levels for the README and the floorplan document, drawn from their DEF
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_LEFS = $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
.PHONY: pictures
pictures: doc/images/scaler_engine.png doc/images/scaler_channel.png

doc/images/scaler_engine.png: $(ENGINE)/final.gds $(CHANNEL)/final.gds scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py engine $(ENGINE)/final.def --partition-def $(CHANNEL)/final.def \
	  --lef $(PICTURE_LEFS) $(VIEWS)/scaler_channel.lef \
	  --pin-group vin "video in" --pin-group vout "video out" --pin-group reg_ "register port" \
	  --pin-group clk_core clk_core --png $@

doc/images/scaler_channel.png: $(CHANNEL)/final.gds scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py partition $(CHANNEL)/final.def --lef $(PICTURE_LEFS) --width 700 --png $@

# Landing checks
include scripts/ci.mk
include scripts/checks.mk
include scripts/floorplan_checks.mk
include scripts/bench_taps.mk
