# Equivalence of a netlist with its RTL, by the reference writer of gatesyn and eqcheck

EQUIV_REF    ?= $(SYNTH) ref
EQUIV_JOB    := tools/equiv.yaml
EQUIV_WALL_S ?= 1800

# $(call EQUIV_RUN,DIR,TOP,RTL,NETLIST,STAGES,LIBS,CLOCKS,CONSTANTS,REMOVED_PORTS)
# CONSTANTS are PORT=VALUE words. eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real path of DIR with every input copied to DIR/in.
define EQUIV_RUN
	@set -e; \
	work=$$(realpath -m $(1)); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	libs=""; \
	for lib in $(6); do \
	  test -r $$lib || { echo "equivalence: $$lib is missing"; exit 1; }; \
	  libs="$$libs$${libs:+, }'$$(realpath $$lib)'"; \
	done; \
	ref_libs=$$(for lib in $(6); do printf -- '--lib %s ' "$$(realpath $$lib)"; done); \
	$(EQUIV_REF) --top $(2) $$ref_libs $(foreach port,$(9),--remove-port $(port)) \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(3) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "equivalence: the reference of $(2) was not written"; exit 1; }; \
	test -s $(4) || { echo "equivalence: netlist $(4) is missing"; exit 1; }; \
	cp $(4) $$work/in/net.v; \
	for port in $(9); do \
	  sed -i -E -e "/^module /,/\);/{s/^([[:space:]]*)$$port,[[:space:]]*$$/\1/;s/,[[:space:]]*$$port[[:space:]]*\)/)/}" \
	    -e "s/^([[:space:]]*)output( \[[0-9]+:[0-9]+\])? $$port;/\1wire\2 $$port;/" $$work/in/net.v; \
	  if grep -qE "^[[:space:]]*output( \[[0-9]+:[0-9]+\])? $$port;" $$work/in/net.v; then \
	    echo "equivalence: port $$port is still an output of the netlist copy"; exit 1; \
	  fi; \
	done; \
	test -d $(5) || { echo "equivalence: synthesis stages $(5) are missing"; exit 1; }; \
	cp -r $(5) $$work/in/stages; \
	sed -e "s|@TOP@|$(2)|g" -e "s|@LIBS@|$$libs|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(7)))|" \
	  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(8)))|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" $(EQUIV_JOB) > $$work/job.yaml; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $$work/in/ref.findings; then \
	  echo "golden_x: dont_care" >> $$work/job.yaml; \
	fi; \
	cd $$work; \
	status=0; \
	$(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -m1 'Verdict:' run.log | sed 's/^.*\] //' || tail -20 run.log; \
	echo "equivalence: $(2) against $(4): exit $$status"; \
	test $$status -eq 0
endef

comma := ,
empty :=
space := $(empty) $(empty)
