# Proofs of surviving mutants by gatesyn and eqcheck, run from the project's root:
#   make -f tools/mutants.mk prove-mutants [MUTANT_BUILD=DIR]
#   make -f tools/mutants.mk prove-NAME

include tools/tools.mk

SHELL := /bin/bash

FLOW_HOME     ?= /opt/orfs/flow
MUTANT_BUILD  ?= build/mutant_proofs
MUTANT_JOBS   ?= tools/mutant_proofs
MUTANT_KIT    ?= $(FLOW_HOME)/platforms/ihp-sg13g2
MUTANT_LIB    := $(MUTANT_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_WALL_S ?= 1800

# Proved mutants, and mutants whose proof ended without a proof (kept to be run one at a time)
MUTANT_PROOFS := horiz_sign row_remap row_remap_two
MUTANT_OPEN   := border_tap border_tap_top tail_count line_number

# Per mutant: top, RTL files that the patch may touch or that the top needs, proof-only sources,
# held inputs and macros kept as boxes
horiz_sign.top       := horiz_filter_taps3
horiz_sign.rtl       := rtl/horiz_filter.sv rtl/clock_gate.sv
horiz_sign.extra     := $(MUTANT_JOBS)/horiz_filter_taps3.sv
horiz_sign.constants := scan_en=0

border_tap.top       := horiz_filter_taps3
border_tap.rtl       := rtl/horiz_filter.sv rtl/clock_gate.sv
border_tap.extra     := $(MUTANT_JOBS)/horiz_filter_taps3.sv
border_tap.constants := scan_en=0

border_tap_top.top       := horiz_filter_taps3
border_tap_top.rtl       := rtl/horiz_filter.sv rtl/clock_gate.sv
border_tap_top.extra     := $(MUTANT_JOBS)/horiz_filter_taps3.sv
border_tap_top.constants := scan_en=0

tail_count.top       := horiz_filter_taps3
tail_count.rtl       := rtl/horiz_filter.sv rtl/clock_gate.sv
tail_count.extra     := $(MUTANT_JOBS)/horiz_filter_taps3.sv
tail_count.constants := scan_en=0

line_number.top       := line_number_pair
line_number.rtl       := rtl/chan_input.sv rtl/vert_filter.sv
line_number.extra     := $(MUTANT_JOBS)/line_number_pair.sv
line_number.constants :=

# In single-stream mode the patch also inverts row bit 8 again at every bank's address pins, so the
# proof shows that the mutant only swaps rows, the same way at every access
row_remap.top       := row_remap_pair
row_remap.rtl       := rtl/chan_input.sv rtl/line_store.sv rtl/sram_512x64.sv
row_remap.extra     := $(MUTANT_JOBS)/row_remap_pair.sv
row_remap.constants := act_two_stream=0
row_remap.macros    := RM_IHPSG13_1P_512x64_c2_bm_bist

row_remap_two.top       := row_remap_pair
row_remap_two.rtl       := rtl/chan_input.sv rtl/line_store.sv rtl/sram_512x64.sv
row_remap_two.extra     := $(MUTANT_JOBS)/row_remap_pair.sv
row_remap_two.constants := act_two_stream=1
row_remap_two.macros    := RM_IHPSG13_1P_512x64_c2_bm_bist

comma := ,
empty :=
space := $(empty) $(empty)

# $(call MUTANT_PROOF,NAME): the patch is applied to a copy of the RTL, which is synthesized and proved
# against the unchanged RTL from a reset. eqcheck refuses paths through a symbolic link and inputs in its
# own folder, so it runs in the real path with every input one folder below.
define MUTANT_PROOF
	@set -e; \
	work=$$(realpath -m $(MUTANT_BUILD)/$(1)); \
	test -n "$($(1).top)" || { echo "mutant $(1): no settings"; exit 1; }; \
	test -r $(MUTANT_JOBS)/$(1).patch || { echo "mutant $(1): $(MUTANT_JOBS)/$(1).patch is missing"; exit 1; }; \
	libs="$(MUTANT_LIB) $(foreach macro,$($(1).macros),$(MUTANT_KIT)/lib/$(macro)_slow_1p08V_125C.lib)"; \
	for lib in $$libs; do test -r $$lib || { echo "mutant $(1): $$lib is missing"; exit 1; }; done; \
	rm -rf $$work; \
	mkdir -p $$work/rtl $$work/synth $$work/proof/in; \
	cp $($(1).rtl) $$work/rtl/; \
	patch -s -d $$work/rtl -p1 < $(MUTANT_JOBS)/$(1).patch || { echo "mutant $(1): the patch does not apply"; exit 1; }; \
	changed=0; \
	for file in $($(1).rtl); do cmp -s $$file $$work/rtl/$$(basename $$file) || changed=1; done; \
	test $$changed -eq 1 || { echo "mutant $(1): the patch changes nothing"; exit 1; }; \
	mutated=$$(for file in $($(1).rtl); do printf '%s ' $$work/rtl/$$(basename $$file); done); \
	printf 'create_clock -name clk -period 10 [get_ports clk]\n' > $$work/clock.sdc; \
	SYNTH_TOP=$($(1).top) SYNTH_OUT=$$work/synth PLATFORM_DIR=$(MUTANT_KIT) SYNTH_MACROS="$($(1).macros)" \
	SYNTH_RTL="$($(1).extra) $$mutated" SYNTH_SDC=$$work/clock.sdc SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(call SYNTH_RUN,$$work/synth/run.json) > $$work/synth/synth.log 2>&1 \
	  || { tail -20 $$work/synth/synth.log; echo "mutant $(1): synthesis of the mutant failed"; exit 1; }; \
	test -s $$work/synth/synth.v || { echo "mutant $(1): no netlist"; exit 1; }; \
	$(EQUIV_REF) --top $($(1).top) $$(printf -- '--lib %s ' $$libs) --findings $$work/proof/in/ref.findings \
	  -o $$work/proof/in/ref.v $($(1).extra) $($(1).rtl) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "mutant $(1): the reference was not written"; exit 1; }; \
	cp $$work/synth/synth.v $$work/proof/in/net.v; \
	cp -r $$work/synth/stages $$work/proof/in/stages; \
	sed -e "s|@TOP@|$($(1).top)|g" -e "s|@LIBS@|$$(printf "'%s', " $$libs | sed 's/, $$//')|" \
	  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$($(1).constants)))|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(MUTANT_WALL_S)|" $(MUTANT_JOBS)/job.yaml > $$work/proof/job.yaml; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/proof/in/ref.findings; then \
	  echo "golden_x: dont_care" >> $$work/proof/job.yaml; \
	fi; \
	cd $$work/proof; \
	status=0; \
	$(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -m1 'Verdict:' run.log | sed 's/^.*\] //' || tail -20 run.log; \
	echo "mutant $(1): exit $$status"; \
	test $$status -eq 0
endef

.PHONY: prove-mutants $(addprefix prove-,$(MUTANT_PROOFS) $(MUTANT_OPEN))

prove-mutants: $(addprefix prove-,$(MUTANT_PROOFS))

$(addprefix prove-,$(MUTANT_PROOFS) $(MUTANT_OPEN)): prove-%:
	$(call MUTANT_PROOF,$*)
