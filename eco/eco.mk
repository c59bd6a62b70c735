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
ECO_BASE_DEF     ?= $(PD)/6_final.def
# The ECO route runs alone on the machine, so it takes 12 threads (8 in
# r12's first ECO, whose detailed route took 89 min at 27.6 GB).
ECO_THREADS      ?= 12

.PHONY: eco-synth eco-null eco eco-repair eco-fix eco-final eco-except eco-except-bad eco-wires-bad eco-paths eco-paths-bad eco-verify eco-rehearsal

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

# Route the routed original again with nothing changed
# A fresh session takes up the routed database as the ECO's route phase
# does; it must leave no router marker and every wire as it was.
ECO_NULL := $(ECO_DIR)/null
eco-null:
	@for file in $(ECO_BASE_DB) $(ECO_BASE_DEF); do \
	    [[ -f $$file ]] || { echo "eco-null: $$file is missing (make final builds it)"; exit 1; }; done
	@mkdir -p $(ECO_NULL)
	@$(STAGE) eco-null $(ECO_STAMPS)/eco-null $(ECO_NULL)/tage_null.def "$(TOOLS_KEY) THREADS=$(ECO_THREADS)" \
	    $(ECO_BASE_DB) $(COMMON_TCL) eco/null_eco.tcl $(SCRIPTS)/eco_round.tcl -- \
	    bash -c '$(OR_ENV) IN_DB=$(ECO_BASE_DB) OUT_DB=$(ECO_NULL)/tage_null.odb REPORT=$(ECO_NULL)/tage_null.rpt \
	        THREADS=$(ECO_THREADS) $(TIMED) -o $(ECO_NULL)/tage_null.time \
	        $(OPENROAD) -exit -no_splash -threads $(ECO_THREADS) eco/null_eco.tcl > $(ECO_NULL)/tage_null.log 2>&1 \
	        || { tail -30 $(ECO_NULL)/tage_null.log; echo "failed: see $(ECO_NULL)/tage_null.log"; exit 1; }'
	@cat $(ECO_NULL)/tage_null.rpt
	@: > $(ECO_NULL)/touched.txt
	@python3 eco/wire_check.py $(ECO_BASE_DEF) $(ECO_NULL)/tage_null.def --touched $(ECO_NULL)/touched.txt \
	    | tee $(ECO_NULL)/tage_null.wire_check.txt; exit $${PIPESTATUS[0]}

# Copy the changed cones into the routed database and route them
# The detail phase holds every kept wire fixed. Where the router leaves
# markers on held nets, their wires are destroyed and the phase runs again
# in a fresh session, at most ECO_ROUTE_ATTEMPTS times; the nets so
# released are listed in ECO_RELEASE and counted apart by the wire check.
ECO_RELEASE        := $(ECO_PD)/tage_eco.release.txt
ECO_ROUTE_ATTEMPTS ?= 4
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
	    bash -c 'rm -f $(ECO_DB) $(ECO_RELEASE) $(ECO_PD)/tage_eco_detail.*.log && for phase in edit route detail; do \
	        for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	        $(OR_ENV) IN_DB=$(ECO_BASE_DB) OUT_DB=$(ECO_DB) SPEF=$(ECO_BASE_SPEF) PHASE=$$phase \
	        CONES=$(ECO_CONES) SDC=constraints/func.sdc REPORT=$(ECO_PD)/tage_eco.rpt LOG=$(ECO_PD)/tage_eco_$$phase.log \
	        TIMING=$(ECO_PD)/tage_eco_timing.rpt THREADS=$(ECO_THREADS) \
	        $(TIMED) -o $(ECO_PD)/tage_eco_$$phase.time \
	        $(OPENROAD) -exit -no_splash -threads $(ECO_THREADS) eco/eco_stage.tcl > $(ECO_PD)/tage_eco_$$phase.log 2>&1; \
	        status=$$?; \
	        if [[ $$status == 3 && $$phase == detail && $$attempt -lt $(ECO_ROUTE_ATTEMPTS) ]]; then \
	            cp $(ECO_PD)/tage_eco_detail.log $(ECO_PD)/tage_eco_detail.$$attempt.log; \
	            cat $(ECO_PD)/tage_eco.blocking.txt >> $(ECO_RELEASE) && sort -u -o $(ECO_RELEASE) $(ECO_RELEASE); \
	            echo "eco: detail attempt $$attempt left markers on $$(wc -l < $(ECO_PD)/tage_eco.blocking.txt) held nets; $$(wc -l < $(ECO_RELEASE)) released for attempt $$((attempt + 1))"; \
	            continue; fi; \
	        [[ $$status == 0 ]] || { tail -40 $(ECO_PD)/tage_eco_$$phase.log; echo "failed: see $(ECO_PD)/tage_eco_$$phase.log"; exit 1; }; \
	        break; done; done'
	@cat $(ECO_PD)/tage_eco.rpt

# Repair the routed ECO by threshold-voltage swaps on its failing paths
# Each pass runs the route stage's repair script, which swaps only cells on
# paths under its margins. Every unchanged path keeps the original's
# extracted timing, which the original's repair left above those margins,
# so the paths that it takes all run through a changed cell or net. With
# ECO_REPAIR_SCOPE set to the route phase's open cells, the swaps stay
# among them; in r15 that left 41 setup endpoints 34.2 ps short, on paths
# whose remaining cells lay outside that list, so the default is the
# failing paths' own cells. Passes go on until one changes nothing and
# leaves no miss; one that changes nothing with a miss left stops the
# stage, and so does the last pass allowed.
ECO_REPAIR_DB     := $(ECO_PD)/tage_eco_repair.odb
ECO_REPAIR_PASSES ?= 4
ECO_REPAIR_SCOPE  ?=
eco-repair: eco
	@$(STAGE) eco-repair $(ECO_STAMPS)/eco-repair $(ECO_REPAIR_DB) "$(TOOLS_KEY) PASSES=$(ECO_REPAIR_PASSES) SCOPE=$(ECO_REPAIR_SCOPE)" \
	    $(ECO_DB) $(ECO_PD)/tage_eco.scope.txt constraints/func.sdc $(COMMON_TCL) $(SCRIPTS)/route_repair.tcl \
	    $(SCRIPTS)/hold.tcl $(SCRIPTS)/eco_round.tcl -- \
	    bash -c 'rm -f $(ECO_REPAIR_DB) $(ECO_PD)/tage_eco_repair*.rpt $(ECO_PD)/tage_eco_repair*.touched.txt && in=$(ECO_DB) && \
	        for pass in $$(seq $(ECO_REPAIR_PASSES)); do \
	            out=$(ECO_PD)/tage_eco_repair$$pass.odb; report=$(ECO_PD)/tage_eco_repair$$pass.rpt; \
	            $(call repair_pass,$$in,$$out,$(ECO_PD)/tage_eco_repair$${pass},SCOPE=$(ECO_REPAIR_SCOPE)); \
	            changes=$$(awk "/^(cells_swapped|eco_hold_cells) /{s+=\$$2} END{print s+0}" $$report); \
	            misses=$$(awk "/^(setup_endpoints_left|eco_slew_violations|eco_capacitance_violations|eco_hold_endpoints) /{s+=\$$2} END{print s+0}" $$report); \
	            echo "eco-repair: pass $$pass, $$changes changes, $$misses misses left"; \
	            if [[ $$changes == 0 && $$misses == 0 ]]; then cp $$out $(ECO_REPAIR_DB); exit 0; fi; \
	            if [[ $$changes == 0 ]]; then echo "eco-repair: pass $$pass changed nothing and left $$misses misses"; exit 1; fi; \
	            in=$$out; done; \
	        echo "eco-repair: not clean after $(ECO_REPAIR_PASSES) passes"; exit 1'
	@for report in $(ECO_PD)/tage_eco_repair[0-9].rpt; do echo "eco-repair: $$report"; cat $$report; done
	@cat $(ECO_PD)/tage_eco_repair*.swaps | awk 'NR == FNR { open[$$1] = 1; next } !($$1 in open) { n++ } END { print "eco-repair: " n + 0 " swaps on cells outside the route phase'"'"'s open cells" }' \
	    $(ECO_PD)/tage_eco.scope.txt -

# Late fix on the repaired ECO: the nets in ECO_FIX_NETS, which sign-off's
# routing check named, lose their wires and are routed again with every
# other wire held (eco/drc_fix.tcl). They count as released nets in the
# wire check.
ECO_FIX_NETS := eco/drc_fix_nets.txt
ECO_FIX_DB   := $(ECO_PD)/tage_eco_fix.odb
eco-fix: eco-repair
	@$(STAGE) eco-fix $(ECO_STAMPS)/eco-fix $(ECO_FIX_DB) "$(TOOLS_KEY) THREADS=$(ECO_THREADS)" \
	    $(ECO_REPAIR_DB) $(ECO_FIX_NETS) $(COMMON_TCL) eco/drc_fix.tcl $(SCRIPTS)/eco_round.tcl -- \
	    bash -c '$(OR_ENV) IN_DB=$(ECO_REPAIR_DB) OUT_DB=$(ECO_FIX_DB) REPORT=$(ECO_PD)/tage_eco_fix.rpt \
	        NETS=$(ECO_FIX_NETS) THREADS=$(ECO_THREADS) $(TIMED) -o $(ECO_PD)/tage_eco_fix.time \
	        $(OPENROAD) -exit -no_splash -threads $(ECO_THREADS) eco/drc_fix.tcl > $(ECO_PD)/tage_eco_fix.log 2>&1 \
	        || { tail -40 $(ECO_PD)/tage_eco_fix.log; echo "failed: see $(ECO_PD)/tage_eco_fix.log"; exit 1; }'
	@cat $(ECO_PD)/tage_eco_fix.rpt

# Final views of the ECO, then its size and the frozen layout checked
# against the original database
eco-final: eco-fix
	@mkdir -p $(ECO_FINAL)
	@$(STAGE) eco-final $(ECO_STAMPS)/eco-final $(ECO_GDS) "$(TOOLS_KEY) $(shell klayout -v 2>/dev/null)" \
	    $(ECO_FIX_DB) constraints/func.sdc $(COMMON_TCL) $(FINAL_TCL) -- \
	    bash -c '$(OR_ENV) IN_DB=$(ECO_FIX_DB) OUT_DB=$(ECO_FINAL)/tage_eco.odb REPORT=$(ECO_FINAL)/tage_eco.rpt \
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
	@cat $(ECO_PD)/tage_eco.touched.txt $$(ls $(ECO_PD)/tage_eco_repair*.touched.txt 2>/dev/null) \
	    | sort -u > $(ECO_FINAL)/tage_eco.touched.txt
	@touch $(ECO_RELEASE)
	@{ cat $(ECO_RELEASE) $$(ls $(ECO_PD)/tage_eco_repair*.release.txt 2>/dev/null); \
	    sed -e '/^#/d' -e '/^[[:space:]]*$$/d' $(ECO_FIX_NETS); } | sort -u > $(ECO_FINAL)/tage_eco.released.txt
	@python3 eco/wire_check.py $(ECO_BASE_DEF) $(ECO_FINAL)/tage_eco.def --touched $(ECO_FINAL)/tage_eco.touched.txt \
	    --released $(ECO_FINAL)/tage_eco.released.txt --report $(ECO_FINAL)/tage_eco.wires.txt | tee $(ECO_FINAL)/tage_eco.wire_check.txt; exit $${PIPESTATUS[0]}

# The wire check seen failing on an untouched net that moved
ECO_WIRE_CASES := tests/cases/eco/wires
eco-wires-bad:
	@if python3 eco/wire_check.py $(ECO_WIRE_CASES)/original.def $(ECO_WIRE_CASES)/eco_bad.def \
	    --touched $(ECO_WIRE_CASES)/touched.txt; then echo "eco-wires-bad: the check passed on a moved wire"; exit 1; fi
	@python3 eco/wire_check.py $(ECO_WIRE_CASES)/original.def $(ECO_WIRE_CASES)/eco_good.def \
	    --touched $(ECO_WIRE_CASES)/touched.txt
	@mkdir -p $(ECO_DIR)/wires-bad
	@python3 eco/wire_check.py $(ECO_WIRE_CASES)/original.def $(ECO_WIRE_CASES)/eco_bad.def \
	    --touched $(ECO_WIRE_CASES)/touched.txt --released $(ECO_WIRE_CASES)/released.txt \
	    > $(ECO_DIR)/wires-bad/released.log && status=0 || status=$$?; cat $(ECO_DIR)/wires-bad/released.log; \
	    [[ $$status -eq 0 ]] && grep "released_rerouted *1$$" $(ECO_DIR)/wires-bad/released.log > /dev/null \
	    || { echo "eco-wires-bad: the moved wire, released, was not passed as released_rerouted 1"; exit 1; }
	@if python3 eco/wire_check.py $(ECO_WIRE_CASES)/original.def $(ECO_WIRE_CASES)/eco_good.def \
	    --touched $(ECO_WIRE_CASES)/touched.txt --released $(ECO_WIRE_CASES)/released_unknown.txt; then \
	    echo "eco-wires-bad: the check passed with an unknown released net"; exit 1; fi
	@echo "eco-wires-bad: the check failed on the moved wire and on an unknown released net, and passed on the good case and on the moved wire released"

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

# Unchanged paths of the ECO
# The ten worst paths of each check that pass through no changed cell and
# no touched net are found on the original and timed again on the ECO.
ECO_PATHS_LIMIT   ?= 0.1
ECO_PATHS_THREADS ?= 4
ECO_CHANGED_CELLS := $(ECO_FINAL)/tage_eco.changed_cells.txt
ECO_TOUCHED_NETS  := $(ECO_FINAL)/tage_eco.touched.txt
ECO_PATHS_CASES   := tests/cases/eco/paths

# Time the unchanged paths before and after the ECO
eco-paths: eco-final
	@[[ -f $(ECO_TOUCHED_NETS) ]] || { echo "eco-paths: $(ECO_TOUCHED_NETS) is missing (make eco-final writes it)"; exit 1; }
	@awk -F'\t' '$$1 == "inst" { cell = $$3 " " $$6 " " $$7; \
	        if (FILENAME == ARGV[1]) before[$$2] = cell; else after[$$2] = cell } \
	    END { for (name in before) if (!(name in after) || before[name] != after[name]) print name; \
	        for (name in after) if (!(name in before)) print name }' \
	    $(ECO_FINAL)/layout_original.txt $(ECO_FINAL)/layout_eco.txt | sort > $(ECO_CHANGED_CELLS)
	@echo "eco-paths: $$(wc -l < $(ECO_CHANGED_CELLS)) changed cells, $$(wc -l < $(ECO_TOUCHED_NETS)) touched nets"
	@$(OR_ENV) IN_DB=$(ECO_BASE_DB) SPEF=$(ECO_BASE_SPEF) SDC=constraints/func.sdc \
	    CHANGED_CELLS=$(ECO_CHANGED_CELLS) TOUCHED_NETS=$(ECO_TOUCHED_NETS) THREADS=$(ECO_PATHS_THREADS) \
	    OUT=$(ECO_FINAL)/paths_original.txt $(TIMED) -o $(ECO_FINAL)/paths_original.time \
	    $(OPENROAD) -exit -no_splash -threads $(ECO_PATHS_THREADS) eco/unchanged_paths.tcl \
	    > $(ECO_FINAL)/paths_original.log 2>&1 \
	    || { tail -20 $(ECO_FINAL)/paths_original.log; echo "failed: see $(ECO_FINAL)/paths_original.log"; exit 1; }
	@grep '^unchanged_paths:' $(ECO_FINAL)/paths_original.log
	@$(OR_ENV) IN_DB=$(ECO_FINAL)/tage_eco.odb SPEF=$(ECO_FINAL)/tage_eco.spef SDC=constraints/func.sdc \
	    CHANGED_CELLS=$(ECO_CHANGED_CELLS) TOUCHED_NETS=$(ECO_TOUCHED_NETS) THREADS=$(ECO_PATHS_THREADS) \
	    PATHS_IN=$(ECO_FINAL)/paths_original.txt OUT=$(ECO_FINAL)/paths_eco.txt \
	    $(TIMED) -o $(ECO_FINAL)/paths_eco.time \
	    $(OPENROAD) -exit -no_splash -threads $(ECO_PATHS_THREADS) eco/unchanged_paths.tcl \
	    > $(ECO_FINAL)/paths_eco.log 2>&1 \
	    || { tail -20 $(ECO_FINAL)/paths_eco.log; echo "failed: see $(ECO_FINAL)/paths_eco.log"; exit 1; }
	@python3 eco/unchanged_paths.py $(ECO_FINAL)/paths_original.txt $(ECO_FINAL)/paths_eco.txt \
	    --limit-ps $(ECO_PATHS_LIMIT) | tee $(ECO_FINAL)/tage_eco.paths.txt; exit $${PIPESTATUS[0]}

# The compare seen failing on a path off by 0.15 ps and passing within the limit
eco-paths-bad:
	@if python3 eco/unchanged_paths.py $(ECO_PATHS_CASES)/before.txt $(ECO_PATHS_CASES)/after_bad.txt; then \
	    echo "eco-paths-bad: the compare passed on a path off by 0.15 ps"; exit 1; fi
	@python3 eco/unchanged_paths.py $(ECO_PATHS_CASES)/before.txt $(ECO_PATHS_CASES)/after_good.txt
	@echo "eco-paths-bad: the compare failed on the bad pair and passed on the good one"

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
