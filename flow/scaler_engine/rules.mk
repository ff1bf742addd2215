# Layout of the engine's top level on the partition's views, from synthesis to GDS

.PHONY: engine floorplan-engine place-engine groute-engine cts-engine route-engine finish-engine

# Partition abstract, its timing models at the slow and fast corners, and its layout
ENGINE_VIEWS ?= $(CHANNEL)/views
ENGINE_VIEW_FILES = $(ENGINE_VIEWS)/scaler_channel.lef $(ENGINE_VIEWS)/scaler_channel_slow_1p08V_125C.lib \
  $(ENGINE_VIEWS)/scaler_channel_fast_1p32V_m40C.lib
ENGINE_PARTITION_GDS ?= $(CHANNEL)/final.gds
# Further inputs of the finish stage, where a grade's own finish stage reads constraints and settings
ENGINE_FINISH_INPUTS ?=
# Synthesized netlist that the layout starts from; a derivative lays out the base's
ENGINE_NETLIST ?= $(ENGINE)/synth/synth.v

ENGINE_FLOW := flow/common/views.tcl flow/common/rc.tcl flow/common/tracks.tcl flow/common/layers.tcl \
  flow/common/checks.tcl flow/common/geometry.tcl flow/common/scan.tcl flow/common/spares.tcl $(ENGINE_SETTINGS_FILES)
ENGINE_ENV = PLATFORM_DIR=$(PLATFORM) FLOW_DIR=$(ROOT)/flow FLOW_SETTINGS=$(ROOT)/$(ENGINE_SETTINGS) \
  FLOW_NETLIST=$(ROOT)/$(ENGINE_NETLIST) FLOW_SDC=$(ROOT)/$(ENGINE_SDC) FLOW_OUT=$(ROOT)/$(ENGINE) \
  FLOW_BLOCK_VIEWS=$(abspath $(ENGINE_VIEWS)) $(FLOW_EXTRA_ENV)

# $(call engine_layout,SCRIPT,LOG)
define engine_layout
	@mkdir -p $(ENGINE)/logs
	$(ENGINE_ENV) $(call PNR_RUN,$(ROOT)/$(1),$(ROOT)/$(ENGINE)/logs/$(2).log) > /dev/null 2>&1 \
	  || { grep -v '^read ' $(ENGINE)/logs/$(2).log | tail -30; exit 1; }
endef

engine: finish-engine

floorplan-engine: $(ENGINE)/1_floorplan.odb

$(ENGINE)/floorplan.inputs: $(ENGINE_NETLIST) $(ENGINE_VIEW_FILES) FORCE
	$(call stage_inputs,$(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_VIEW_FILES) $(ENGINE_FLOW) $(call engine_stage,floorplan) $(call engine_stage,pins) $(call engine_stage,pdn) tools/tools.mk $(BUILD)/platform.done $(ENGINE_FLOORPLAN_INPUTS))

$(ENGINE)/1_floorplan.odb: $(ENGINE)/floorplan.inputs
	$(call engine_layout,$(call engine_stage,floorplan),1_floorplan)
	@grep -E '^(floorplan|scan|macros checked|supplies checked):' $(ENGINE)/logs/1_floorplan.log

place-engine: $(ENGINE)/3_place.odb

$(ENGINE)/place.inputs: $(ENGINE)/1_floorplan.odb FORCE
	$(call stage_inputs,$(ENGINE)/1_floorplan.def $(ENGINE_SDC) $(ENGINE_VIEW_FILES) $(ENGINE_FLOW) $(call engine_stage,place) $(call engine_stage,scan) $(call engine_stage,constraints) tools/tools.mk)

$(ENGINE)/3_place.odb: $(ENGINE)/place.inputs
	$(call engine_layout,$(call engine_stage,place),3_place)
	tclsh flow/common/cell_count.tcl $(ENGINE)/3_place.v $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(ENGINE)/3_place_cell_count.rpt
	@grep -E '^(scan|utilization|macros checked|supplies checked):|^(worst slack|wns|tns)' $(ENGINE)/logs/3_place.log

# The partition's global-route stage serves the top unchanged
groute-engine: $(ENGINE)/4_groute.odb

$(ENGINE)/groute.inputs: $(ENGINE)/3_place.odb FORCE
	$(call stage_inputs,$(ENGINE)/3_place.def $(ENGINE_SDC) $(ENGINE_VIEW_FILES) $(ENGINE_FLOW) flow/scaler_channel/groute.tcl tools/tools.mk)

$(ENGINE)/4_groute.odb: $(ENGINE)/groute.inputs
	$(call engine_layout,flow/scaler_channel/groute.tcl,4_groute)
	@grep -E '^(worst slack|wns|tns|global route)|Total  |GRT-9011' $(ENGINE)/logs/4_groute.log

cts-engine: $(ENGINE)/5_cts.odb

$(ENGINE)/cts.inputs: $(ENGINE)/3_place.odb FORCE
	$(call stage_inputs,$(ENGINE)/3_place.def $(ENGINE_SDC) $(ENGINE_VIEW_FILES) $(ENGINE_FLOW) $(call engine_stage,cts) $(call engine_stage,clock) $(call engine_stage,constraints) tools/tools.mk)

$(ENGINE)/5_cts.odb: $(ENGINE)/cts.inputs
	$(call engine_layout,$(call engine_stage,cts),5_cts)
	@grep -E '^(clock|utilization|macros checked|supplies checked):|^(worst slack|wns|tns)|CTS-0901' $(ENGINE)/logs/5_cts.log

route-engine: $(ENGINE)/6_route.odb

$(ENGINE)/route.inputs: $(ENGINE)/5_cts.odb FORCE
	$(call stage_inputs,$(ENGINE)/5_cts.def $(ENGINE_SDC) $(ENGINE_VIEW_FILES) $(ENGINE_FLOW) $(call engine_stage,route) $(call engine_stage,clock) $(call engine_stage,constraints) tools/tools.mk)

$(ENGINE)/6_route.odb: $(ENGINE)/route.inputs
	$(call engine_layout,$(call engine_stage,route),6_route)
	@grep -E '^(antenna cells|clock|utilization):|^(worst slack|wns|tns)|DRT-0199|ANT-000' $(ENGINE)/logs/6_route.log

# Final database, the synthesized netlist where sign-off reads it, and the merged GDS
finish-engine: $(ENGINE)/final.gds $(ENGINE)/synth.v

$(ENGINE)/synth.v: $(ENGINE_NETLIST)
	cp $< $@

$(ENGINE)/finish.inputs: $(ENGINE)/6_route.odb $(ENGINE_PARTITION_GDS) FORCE
	$(call stage_inputs,$(ENGINE)/6_route.def $(ENGINE_VIEW_FILES) $(ENGINE_PARTITION_GDS) $(call engine_stage,finish) flow/common/gds.py tools/tools.mk $(ENGINE_FINISH_INPUTS))

ENGINE_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(abspath $(ENGINE_VIEWS))/scaler_channel.lef
ENGINE_GDS  = $(PLATFORM)/gds/sg13g2_stdcell.gds $(patsubst %,$(PLATFORM)/gds/%.gds,$(MACROS)) $(abspath $(ENGINE_PARTITION_GDS))

$(ENGINE)/final.gds: $(ENGINE)/finish.inputs
	$(call engine_layout,$(call engine_stage,finish),final)
	@grep -E '^(macros checked|supplies checked):' $(ENGINE)/logs/final.log
	$(call GDS_RUN,$(ROOT)/flow/common/gds.py) $(ENGINE)/final.def $@ $(PLATFORM)/sg13g2.map $(ENGINE_LEFS) -- $(ENGINE_GDS) \
	  > $(ENGINE)/logs/gds.log 2>&1 || { tail -20 $(ENGINE)/logs/gds.log; exit 1; }
	@cat $(ENGINE)/logs/gds.log
	bash scripts/check_withdrawn.sh $(ENGINE)/final.v $@
