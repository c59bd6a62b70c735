# tage: clock tree, routing and final views, after `make place`.
#
#   make cts             clock tree, repair, hold              build/flow/pd/4_cts.odb
#   make route           global and detailed route, fill       build/flow/pd/5_route.odb
#   make final           final database, netlist, SDC, GDS     build/flow/pd/6_final.*
#   make clock-report    skew, insertion, port registers, slew build/flow/pd/clock_report.rpt
#   make clock-report-bad  the clock report seen failing on tests/cases/clock/
#
# Included by the top-level Makefile, whose variables and run_or it uses.

CTS_DB      := $(PD)/4_cts.odb
ROUTE_DB    := $(PD)/5_route.odb
FINAL_DB    := $(PD)/6_final.odb
FINAL_GDS   := $(PD)/6_final.gds
CLOCK_RPT   := $(PD)/clock_report.rpt
SIGNOFF_DIR := build/final

CTS_TCL     := $(SCRIPTS)/cts.tcl $(SCRIPTS)/hold.tcl
ROUTE_TCL   := $(SCRIPTS)/route.tcl $(SCRIPTS)/hold.tcl
FINAL_TCL   := $(SCRIPTS)/finish.tcl $(SCRIPTS)/layout_image.py
CLOCK_TCL   := $(SCRIPTS)/clock_report.tcl
MODES       := func shift
CORNERS     := slow fast

# Each stage's wall time and peak memory go to its .time file.
TIMED       := /usr/bin/time -f "elapsed %e s, peak %M kB"

.PHONY: cts route route-repair route-fix final clock-report clock-report-eco clock-report-bad bumps

cts: place
	@$(STAGE) cts $(STAMPS)/cts $(CTS_DB) "$(TOOLS_KEY)" \
	    $(PLACE_DB) constraints/func.sdc $(COMMON_TCL) $(CTS_TCL) -- \
	    bash -c '$(OR_ENV) IN_DB=$(PLACE_DB) OUT_DB=$(CTS_DB) REPORT=$(PD)/4_cts.rpt \
	        TIMING=$(PD)/4_cts_timing.rpt SDC=constraints/func.sdc \
	        $(TIMED) -o $(PD)/4_cts.time $(call run_or,$(SCRIPTS)/cts.tcl,$(PD)/4_cts.log)'
	@cat $(PD)/4_cts.rpt

route: cts
	@$(STAGE) route $(STAMPS)/route $(ROUTE_DB) "$(TOOLS_KEY)" \
	    $(CTS_DB) constraints/func.sdc $(COMMON_TCL) $(ROUTE_TCL) -- \
	    bash -c '$(OR_ENV) IN_DB=$(CTS_DB) OUT_DB=$(ROUTE_DB) REPORT=$(PD)/5_route.rpt \
	        TIMING=$(PD)/5_route_timing.rpt SDC=constraints/func.sdc \
	        $(TIMED) -o $(PD)/5_route.time $(call run_or,$(SCRIPTS)/route.tcl,$(PD)/5_route.log)'
	@cat $(PD)/5_route.rpt

# $(call repair_pass,IN_DB,OUT_DB,PREFIX,ENV): one pass of the repair script,
# its analyse and apply phases, with reports and logs named after PREFIX.
# Where the apply phase's route leaves markers on held nets (exit code 3),
# those nets are added to PREFIX.release.txt, lose their wires and are
# routed again in a fresh apply session, at most REPAIR_ATTEMPTS times.
REPAIR_ATTEMPTS ?= 4
define repair_pass
rm -f $(3).release.txt; \
$(OR_ENV) IN_DB=$(1) OUT_DB=$(2) REPORT=$(3).rpt SDC=constraints/func.sdc SWAPS=$(3).swaps PHASE=analyse LOG=$(3)_analyse.log $(4) $(TIMED) -o $(3)_analyse.time $(call run_or,$(SCRIPTS)/route_repair.tcl,$(3)_analyse.log) || exit 1; \
cp $(3).rpt $(3).analyse.rpt; \
for attempt in $$(seq $(REPAIR_ATTEMPTS)); do \
    cp $(3).analyse.rpt $(3).rpt; \
    $(OR_ENV) IN_DB=$(1) OUT_DB=$(2) REPORT=$(3).rpt SDC=constraints/func.sdc SWAPS=$(3).swaps PHASE=apply LOG=$(3)_apply.log $(4) \
        $(TIMED) -o $(3)_apply.time $(OR_RUN) $(SCRIPTS)/route_repair.tcl > $(3)_apply.log 2>&1; status=$$?; \
    if [[ $$status == 3 && $$attempt -lt $(REPAIR_ATTEMPTS) ]]; then \
        cp $(3)_apply.log $(3)_apply.$$attempt.log; \
        cat $(3).blocking.txt >> $(3).release.txt && sort -u -o $(3).release.txt $(3).release.txt; \
        echo "repair: apply attempt $$attempt left markers on held nets; $$(wc -l < $(3).release.txt) released for the next"; \
        continue; fi; \
    [[ $$status == 0 ]] || { tail -40 $(3)_apply.log; echo "failed: see $(3)_apply.log"; exit 1; }; \
    break; done
endef

# Repair what remains on the routed database
REPAIR_DB   := $(PD)/5_1_repair.odb
route-repair: route
	@$(STAGE) route-repair $(STAMPS)/route-repair $(REPAIR_DB) "$(TOOLS_KEY)" \
	    $(ROUTE_DB) constraints/func.sdc $(COMMON_TCL) $(SCRIPTS)/route_repair.tcl \
	    $(SCRIPTS)/hold.tcl $(SCRIPTS)/eco_round.tcl -- \
	    bash -c '$(call repair_pass,$(ROUTE_DB),$(REPAIR_DB),$(PD)/5_1_repair)'
	@cat $(PD)/5_1_repair.rpt

# Late fix on the repaired database: the nets in FIX_NETS, which sign-off's
# routing check named, lose their wires and are routed again with every
# other wire held (eco/drc_fix.tcl, as the ECO's late fix)
FIX_NETS    := flow/drc_fix_nets.txt
FIX_DB      := $(PD)/5_2_fix.odb
route-fix: route-repair
	@$(STAGE) route-fix $(STAMPS)/route-fix $(FIX_DB) "$(TOOLS_KEY)" \
	    $(REPAIR_DB) $(FIX_NETS) $(COMMON_TCL) eco/drc_fix.tcl $(SCRIPTS)/eco_round.tcl -- \
	    bash -c '$(OR_ENV) IN_DB=$(REPAIR_DB) OUT_DB=$(FIX_DB) REPORT=$(PD)/5_2_fix.rpt NETS=$(FIX_NETS) \
	        THREADS=$(THREADS) $(TIMED) -o $(PD)/5_2_fix.time $(call run_or,eco/drc_fix.tcl,$(PD)/5_2_fix.log)'
	@cat $(PD)/5_2_fix.rpt

# The sign-off configuration reads its copies under build/final.
final: route-fix
	@$(STAGE) final $(STAMPS)/final $(FINAL_GDS) "$(TOOLS_KEY) $(shell klayout -v 2>/dev/null)" \
	    $(FIX_DB) constraints/func.sdc $(COMMON_TCL) $(FINAL_TCL) -- \
	    bash -c '$(OR_ENV) IN_DB=$(FIX_DB) OUT_DB=$(FINAL_DB) REPORT=$(PD)/6_final.rpt \
	        TIMING=$(PD)/6_final_timing.rpt SDC=constraints/func.sdc \
	        $(TIMED) -o $(PD)/6_final.time $(call run_or,$(SCRIPTS)/finish.tcl,$(PD)/6_final.log)'
	@mkdir -p $(SIGNOFF_DIR)
	@cp $(FINAL_DB) $(SIGNOFF_DIR)/tage.odb
	@cp $(FINAL_GDS) $(SIGNOFF_DIR)/tage.gds
	@cat $(PD)/6_final.rpt

# One session for each mode and corner, on the extracted final block. The
# SDC sets no clock-path slew limit, so every tree pin is held to the
# cells' Liberty max_transition (320 ps).
CLOCK_SLEW_LIMIT_PS ?= 320
clock-report: final
	@$(STAGE) clock-report $(STAMPS)/clock-report $(CLOCK_RPT) "$(TOOLS_KEY)" \
	    $(FINAL_DB) $(PD)/6_final.spef constraints/func.sdc constraints/shift.sdc \
	    $(COMMON_TCL) $(CLOCK_TCL) -- \
	    bash -c 'rm -f $(CLOCK_RPT).part; status=0; \
	        for mode in $(MODES); do for corner in $(CORNERS); do \
	            echo "clock-report: $$mode $$corner"; \
	            $(OR_ENV) IN_DB=$(FINAL_DB) SPEF=$(PD)/6_final.spef MODE=$$mode CORNER=$$corner \
                CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	                SDC=constraints/$$mode.sdc REPORT=$(PD)/clock_$${mode}_$$corner.rpt \
	                $(OR_RUN) $(CLOCK_TCL) > $(PD)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	            grep -E "^(PASS|FAIL)" $(PD)/clock_$${mode}_$$corner.log || true; \
	            cat $(PD)/clock_$${mode}_$$corner.rpt >> $(CLOCK_RPT).part 2>/dev/null || status=1; \
	        done; done; \
	        if [[ $$status -ne 0 ]]; then echo "clock-report: a check failed or did not run"; exit 1; fi; \
	        mv $(CLOCK_RPT).part $(CLOCK_RPT)'

# The same report on the ECO database
clock-report-eco:
	@status=0; rm -f $(ECO_FINAL)/clock_report.rpt; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    echo "clock-report-eco: $$mode $$corner"; \
	    $(OR_ENV) IN_DB=$(ECO_FINAL)/tage_eco.odb SPEF=$(ECO_FINAL)/tage_eco.spef MODE=$$mode CORNER=$$corner \
	        CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	        SDC=constraints/$$mode.sdc REPORT=$(ECO_FINAL)/clock_$${mode}_$$corner.rpt \
	        $(OR_RUN) $(CLOCK_TCL) > $(ECO_FINAL)/clock_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL)" $(ECO_FINAL)/clock_$${mode}_$$corner.log || true; \
	    cat $(ECO_FINAL)/clock_$${mode}_$$corner.rpt >> $(ECO_FINAL)/clock_report.rpt 2>/dev/null || status=1; \
	done; done; \
	if [[ $$status -ne 0 ]]; then echo "clock-report-eco: a check failed or did not run"; exit 1; fi

# Each case under tests/cases/clock/ must make the report fail on the check
# named on its 'expect:' line.
clock-report-bad:
	@for case in tests/cases/clock/*.tcl; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if [[ -z $$expect ]]; then echo "$$case: no expect line"; exit 1; fi; \
	    set +e; \
	    $(OR_ENV) IN_DB=$(CTS_DB) MODE=func CORNER=slow SDC=constraints/func.sdc \
	        REPORT=$(PD)/clock_bad.rpt CLOCK_CASE=$$case \
	        $(OR_RUN) $(CLOCK_TCL) > $(PD)/clock_bad.log 2>&1; \
	    rc=$$?; set -e; \
	    grep -E '^FAIL' $(PD)/clock_bad.log || true; \
	    if [[ $$rc -eq 0 ]]; then echo "$$case: the clock report passed a bad input"; exit 1; fi; \
	    if ! grep -q "^FAIL $$expect" $(PD)/clock_bad.log; then \
	        echo "$$case: the clock report failed, but not on $$expect"; exit 1; fi; \
	    echo "$$case: failed on $$expect, as it must"; \
	done

# Bump feed points for the IR-drop check, from the power grid. The generated
# file is committed, because the sign-off configuration includes it.
bumps: floorplan
	$(OR_ENV) IN_DB=$(FP_DB) OUT=signoff/tage.bumps.toml $(OR_RUN) $(SCRIPTS)/bumps.tcl
