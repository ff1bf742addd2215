# Equivalence of a metal-only change's netlist with the netlist of its base layout, by eqcheck

ECO_EQUIV_JOB    := tools/eco_equiv.yaml
ECO_EQUIV_WALL_S ?= 1800

# $(call ECO_EQUIV_RUN,DIR,TOP,BASE_NETLIST,CHANGED_NETLIST,LIBS,CLOCKS,CONSTANTS,REMOVED_PORTS)
# CONSTANTS are PORT=VALUE words; REMOVED_PORTS are outputs taken off both netlists. eqcheck refuses paths
# through a symbolic link and inputs in its own folder, so it runs in the real path of DIR with its inputs in DIR/in.
define ECO_EQUIV_RUN
	@set -e; \
	work=$$(realpath -m $(1)); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	libs=""; \
	for lib in $(5); do \
	  test -r $$lib || { echo "eco_equivalence: FAIL, $$lib is missing"; exit 1; }; \
	  libs="$$libs$${libs:+, }'$$(realpath $$lib)'"; \
	done; \
	for side in base:$(3) change:$(4); do \
	  netlist=$${side#*:}; copy=$$work/in/$${side%%:*}.v; \
	  test -s $$netlist || { echo "eco_equivalence: FAIL, netlist $$netlist is missing"; exit 1; }; \
	  cp $$netlist $$copy; \
	  for port in $(8); do \
	    sed -i -E -e "/^module /,/\);/{s/^([[:space:]]*)$$port,[[:space:]]*$$/\1/;s/,[[:space:]]*$$port[[:space:]]*\)/)/}" \
	      -e "s/^([[:space:]]*)output( \[[0-9]+:[0-9]+\])? $$port;/\1wire\2 $$port;/" $$copy; \
	    if grep -qE "^[[:space:]]*output( \[[0-9]+:[0-9]+\])? $$port;" $$copy; then \
	      echo "eco_equivalence: FAIL, port $$port is still an output of $$copy"; exit 1; \
	    fi; \
	  done; \
	done; \
	sed -e "s|@TOP@|$(2)|g" -e "s|@LIBS@|$$libs|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(6))))|" \
	  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(7))))|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(ECO_EQUIV_WALL_S)|" $(ECO_EQUIV_JOB) > $$work/job.yaml; \
	cd $$work; \
	status=0; \
	$(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -m1 'Verdict:' run.log | sed 's/^.*\] //' || tail -20 run.log; \
	if [ $$status -eq 0 ]; then \
	  echo "eco_equivalence: PASS, $(2) change against its base, exit 0"; \
	else \
	  echo "eco_equivalence: FAIL, $(2) change against its base, exit $$status (log $$work/run.log)"; exit 1; \
	fi
endef
