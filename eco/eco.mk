# ECO of the two-entry allocation

ECO_DIR          := build/eco
ECO_STAMPS       := $(ECO_DIR)/stamps
ECO_COPY         := $(ECO_DIR)/copy
ECO_NETLIST      := $(ECO_COPY)/build/synth/synth/results/asap7/tage/base/1_2_yosys.v
ECO_PATCHES      := $(wildcard eco/two_entry_allocation*.patch)
# The copy holds every tracked file, but only these shape its netlist.
ECO_SOURCES      := $(RTL_FILES) $(DESIGN_JSON) $(wildcard tb/*.sv model/*.sv)
ECO_LIBRARY      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_PD           := $(ECO_DIR)/pd
ECO_CONES        := $(ECO_PD)/tage_eco.cones.json
ECO_DB           := $(ECO_PD)/tage_eco.odb
ECO_FINAL        := $(ECO_DIR)/final
ECO_GDS          := $(ECO_FINAL)/tage_eco.gds
ECO_LIMIT        := 3
# The layout and synthesis that the ECO patches
ECO_BASE_DB      ?= $(SIGNOFF_DIR)/tage.odb
ECO_BASE_SPEF    ?= $(PD)/6_final.spef
ECO_BASE_NETLIST ?= $(NETLIST)
# The ECO route runs alone on the machine, so it takes 12 threads (8 in
# r12's first ECO, whose detailed route took 89 min at 27.6 GB).
ECO_THREADS      ?= 12
# ECO_STOP=grt ends the route phase after its global route and repair,
# with no database written, to judge a change there.
ECO_STOP         ?=

.PHONY: eco-synth eco eco-repair eco-final eco-except eco-except-bad eco-verify eco-rehearsal

# Synthesize a patched copy of the committed tree
eco-synth:
	@$(STAGE) eco-synth $(ECO_STAMPS)/eco-synth $(ECO_NETLIST) "$(TOOLS_KEY)" \
	    $(ECO_PATCHES) $(wildcard eco/apply.sh) flow/config.mk $(ECO_SOURCES) -- \
	    bash -c 'rm -rf $(ECO_COPY) && mkdir -p $(ECO_DIR) && \
	        if [[ -x eco/apply.sh ]]; then eco/apply.sh $(ECO_COPY); \
	        else mkdir -p $(ECO_COPY) && git archive HEAD | tar -x -C $(ECO_COPY) && \
	            (cd $(ECO_COPY) && patch -p1 --batch < $(REPO)/eco/two_entry_allocation.patch); fi && \
	        echo "eco-synth: synthesizing $(ECO_COPY)" && \
	        make -C $(ECO_COPY) --no-print-directory synth BUILD=build/synth THREADS=8 \
	            > $(ECO_DIR)/synth.log 2>&1 || { tail -30 $(ECO_DIR)/synth.log; exit 1; }'
	@grep '^synth:' $(ECO_DIR)/synth.log || true

# Copy the changed cones into the routed database and route them
eco: eco-synth
	@for file in $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_BASE_NETLIST); do \
	    [[ -f $$file ]] || { echo "eco: $$file is missing (make final builds it)"; exit 1; }; done
	@mkdir -p $(ECO_PD)
	@$(STAGE) eco-cones $(ECO_STAMPS)/eco-cones $(ECO_CONES) "$(ECO_LIBRARY)" \
	    $(ECO_BASE_NETLIST) $(ECO_NETLIST) eco/eco_cones.py eco/netlist_diff.py -- \
	    bash -c 'python3 eco/eco_cones.py $(ECO_BASE_NETLIST) $(ECO_NETLIST) --library $(ECO_LIBRARY) \
	        --output $(ECO_CONES) > $(ECO_PD)/tage_eco.cones.log 2>&1 \
	        || { tail -30 $(ECO_PD)/tage_eco.cones.log; exit 1; }'
	@grep '^eco_cones:' $(ECO_PD)/tage_eco.cones.log
	@$(STAGE) eco $(ECO_STAMPS)/eco $(ECO_DB) "$(TOOLS_KEY) THREADS=$(ECO_THREADS)" \
	    $(ECO_BASE_DB) $(ECO_BASE_SPEF) $(ECO_CONES) constraints/func.sdc $(COMMON_TCL) \
	    eco/eco_stage.tcl $(SCRIPTS)/eco_round.tcl $(SCRIPTS)/hold.tcl -- \
	    bash -c 'rm -f $(ECO_DB) && for phase in edit route; do \
	        $(OR_ENV) IN_DB=$(ECO_BASE_DB) OUT_DB=$(ECO_DB) SPEF=$(ECO_BASE_SPEF) PHASE=$$phase ECO_STOP=$(ECO_STOP) \
	        CONES=$(ECO_CONES) SDC=constraints/func.sdc REPORT=$(ECO_PD)/tage_eco.rpt LOG=$(ECO_PD)/tage_eco_$$phase.log \
	        TIMING=$(ECO_PD)/tage_eco_timing.rpt THREADS=$(ECO_THREADS) \
	        $(TIMED) -o $(ECO_PD)/tage_eco_$$phase.time \
	        $(OPENROAD) -exit -no_splash -threads $(ECO_THREADS) eco/eco_stage.tcl > $(ECO_PD)/tage_eco_$$phase.log 2>&1 \
	        || { tail -40 $(ECO_PD)/tage_eco_$$phase.log; echo "failed: see $(ECO_PD)/tage_eco_$$phase.log"; exit 1; }; done'
	@cat $(ECO_PD)/tage_eco.rpt

# Repair the routed ECO by threshold-voltage swaps
# This is the route stage's repair script, run twice. On the third ECO the
# first pass left -4.2 ps at SS on a path that its own hold swaps on two
# clock buffers had moved, and the second pass closed it.
ECO_REPAIR_DB    := $(ECO_PD)/tage_eco_repair.odb
eco-repair: eco
	@$(STAGE) eco-repair $(ECO_STAMPS)/eco-repair $(ECO_REPAIR_DB) "$(TOOLS_KEY)" \
	    $(ECO_DB) constraints/func.sdc $(COMMON_TCL) $(SCRIPTS)/route_repair.tcl \
	    $(SCRIPTS)/hold.tcl $(SCRIPTS)/eco_round.tcl -- \
	    bash -c 'rm -f $(ECO_REPAIR_DB) && in=$(ECO_DB) && for pass in 1 2; do \
	        out=$(ECO_PD)/tage_eco_repair$$pass.odb; [[ $$pass == 2 ]] && out=$(ECO_REPAIR_DB); \
	        for phase in analyse apply; do \
	            log=$(ECO_PD)/tage_eco_repair$${pass}_$$phase.log; \
	            $(OR_ENV) IN_DB=$$in OUT_DB=$$out REPORT=$(ECO_PD)/tage_eco_repair$$pass.rpt \
	                SDC=constraints/func.sdc SWAPS=$(ECO_PD)/tage_eco_repair$$pass.swaps PHASE=$$phase LOG=$$log \
	                $(TIMED) -o $(ECO_PD)/tage_eco_repair$${pass}_$$phase.time \
	                $(OR_RUN) $(SCRIPTS)/route_repair.tcl > $$log 2>&1 \
	                || { tail -40 $$log; echo "failed: see $$log"; exit 1; }; \
	        done; in=$$out; done'
	@for pass in 1 2; do echo "eco-repair: pass $$pass"; cat $(ECO_PD)/tage_eco_repair$$pass.rpt; done

# Final views of the ECO, then its size and the frozen layout checked
# against the original database
eco-final: eco-repair
	@mkdir -p $(ECO_FINAL)
	@$(STAGE) eco-final $(ECO_STAMPS)/eco-final $(ECO_GDS) "$(TOOLS_KEY) $(shell klayout -v 2>/dev/null)" \
	    $(ECO_REPAIR_DB) constraints/func.sdc $(COMMON_TCL) $(FINAL_TCL) -- \
	    bash -c '$(OR_ENV) IN_DB=$(ECO_REPAIR_DB) OUT_DB=$(ECO_FINAL)/tage_eco.odb REPORT=$(ECO_FINAL)/tage_eco.rpt \
	        TIMING=$(ECO_FINAL)/tage_eco_timing.rpt SDC=constraints/func.sdc \
	        $(TIMED) -o $(ECO_FINAL)/tage_eco.time $(call run_or,$(SCRIPTS)/finish.tcl,$(ECO_FINAL)/tage_eco.log)'
	@cat $(ECO_FINAL)/tage_eco.rpt
	@for side in original:$(ECO_BASE_DB) eco:$(ECO_FINAL)/tage_eco.odb; do \
	    IN_DB=$${side#*:} OUT=$(ECO_FINAL)/layout_$${side%%:*}.txt \
	        $(OR_RUN) eco/eco_layout.tcl > $(ECO_FINAL)/layout_$${side%%:*}.log 2>&1 \
	        || { tail -20 $(ECO_FINAL)/layout_$${side%%:*}.log; exit 1; }; \
	done
	@python3 eco/eco_compare.py $(ECO_FINAL)/layout_original.txt $(ECO_FINAL)/layout_eco.txt \
	    --limit-percent $(ECO_LIMIT) | tee $(ECO_FINAL)/tage_eco.compare.txt; exit $${PIPESTATUS[0]}
	@python3 eco/frozen_except.py $(ECO_PD)/tage_eco.removed.txt signoff/tage_eco.toml --check \
	    || { echo "eco-final: run 'make eco-except' and commit signoff/tage_eco.toml"; exit 1; }

# The except check seen failing on a stale list and passing on a current one
eco-except-bad:
	@mkdir -p $(ECO_DIR)/except-bad
	@head -2 tests/cases/eco/removed.txt > $(ECO_DIR)/except-bad/short.txt
	@cp signoff/tage_eco.toml $(ECO_DIR)/except-bad/stale.toml
	@python3 eco/frozen_except.py $(ECO_DIR)/except-bad/short.txt $(ECO_DIR)/except-bad/stale.toml > /dev/null
	@if python3 eco/frozen_except.py tests/cases/eco/removed.txt $(ECO_DIR)/except-bad/stale.toml --check; then \
	    echo "eco-except-bad: the check passed on a stale list"; exit 1; fi
	@cp $(ECO_DIR)/except-bad/stale.toml $(ECO_DIR)/except-bad/current.toml
	@python3 eco/frozen_except.py tests/cases/eco/removed.txt $(ECO_DIR)/except-bad/current.toml > /dev/null
	@python3 eco/frozen_except.py tests/cases/eco/removed.txt $(ECO_DIR)/except-bad/current.toml --check
	@echo "eco-except-bad: the check failed on the stale list and passed on the current one"

# Writes the swept cells into the ECO's sign-off configuration
eco-except:
	python3 eco/frozen_except.py $(ECO_PD)/tage_eco.removed.txt signoff/tage_eco.toml

# Compare the ECO netlist with the patched synthesis on random patterns
eco-verify: eco-final
	@python3 eco/eco_verify.py $(ECO_FINAL)/tage_eco.v $(ECO_NETLIST) --library $(ECO_LIBRARY) \
	    | tee $(ECO_FINAL)/tage_eco.verify.txt; exit $${PIPESTATUS[0]}

# Size the patch against the current layout
# The rehearsal clears build/eco first, so it stops while an ECO is there.
eco-rehearsal:
	@if [[ -e $(ECO_PD) || -e $(ECO_FINAL) ]]; then \
	    echo "eco-rehearsal: $(ECO_DIR) holds an ECO, which the rehearsal would clear; move it first"; exit 1; fi
	eco/rehearse.sh
