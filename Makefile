# Vulpecula-TAGE build

# A stage is redone when the content of its inputs changes, never their
# dates: flow/scripts/stage.sh keeps a hash of them beside the product.

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := place

REPO       := $(abspath .)
FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
BUILD      ?= build/flow
DESIGN_JSON ?= design.json
# Number of tagged tables; empty keeps the RTL's default.
NUM_TABLES ?=
THREADS    := 8

SCRIPTS    := flow/scripts
STAGE      := $(SCRIPTS)/stage.sh
STAMPS     := $(BUILD)/stamps
SYNTH_DIR  := $(BUILD)/synth
SYNTH_OUT  := $(SYNTH_DIR)/results/asap7/tage/base
NETLIST    := $(SYNTH_OUT)/1_2_yosys.v
SYNTH_STAT := $(SYNTH_DIR)/reports/asap7/tage/base/synth_stat.txt
PD         := $(BUILD)/pd
FP_DB      := $(PD)/2_floorplan.odb
GPL_DB     := $(PD)/3_gpl.odb
PLACE_DB   := $(PD)/3_place.odb

# The platform's list with DFFHQx4 added: it has no scan twin. Given on
# make's command line, since the platform's config overwrites it.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_FILES  := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
TOOLS_KEY  := $(shell $(OPENROAD) -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)

COMMON_TCL := $(SCRIPTS)/common.tcl flow/settings.tcl
FP_TCL     := $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/tiles.tcl $(SCRIPTS)/pins.tcl \
              $(SCRIPTS)/pdn.tcl $(SCRIPTS)/taps.tcl $(SCRIPTS)/scan.tcl
GPL_TCL    := $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/tiles.tcl \
              $(SCRIPTS)/density.tcl
PLACE_TCL  := $(SCRIPTS)/place.tcl $(SCRIPTS)/tiles.tcl $(SCRIPTS)/density.tcl

OR_ENV     := FLOW_HOME=$(FLOW_HOME) REPO_ROOT=$(REPO)
OR_RUN     := $(OPENROAD) -exit -no_splash -threads $(THREADS)

# $(call run_or,SCRIPT,LOG): runs an openroad stage, its log kept, its tail
# shown on failure.
define run_or
$(OR_RUN) $(1) > $(2) 2>&1 || { tail -40 $(2); echo "failed: see $(2)"; exit 1; }
endef

.PHONY: synth floorplan gpl place check check-flow check-bad ci-flow bench eco-bench early ci signoff signoff-original signoff-eco clean-flow

synth:
	@if [[ -z "$(RTL_FILES)" ]]; then echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; fi
	@$(STAGE) synth $(STAMPS)/synth $(NETLIST) "$(TOOLS_KEY) NUM_TABLES=$(NUM_TABLES) DONT_USE=$(DONT_USE)" \
	    $(RTL_FILES) $(DESIGN_JSON) flow/config.mk -- \
	    bash -c 'rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) && \
	        make -C $(FLOW_HOME) DESIGN_CONFIG=$(REPO)/flow/config.mk \
	            DESIGN_JSON=$(abspath $(DESIGN_JSON)) WORK_HOME=$(REPO)/$(SYNTH_DIR) \
	            NUM_CORES=$(THREADS) NUM_TABLES=$(NUM_TABLES) "DONT_USE_CELLS=$(DONT_USE)" \
	            $(REPO)/$(NETLIST) > $(SYNTH_DIR)/synth.log 2>&1 \
	        || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }'
	@$(SCRIPTS)/synth_cells.sh $(SYNTH_STAT)

floorplan: synth
	@mkdir -p $(PD)
	@$(STAGE) floorplan $(STAMPS)/floorplan $(FP_DB) "$(TOOLS_KEY)" \
	    $(NETLIST) $(COMMON_TCL) $(FP_TCL) -- \
	    bash -c '$(OR_ENV) NETLIST=$(NETLIST) OUT_DB=$(FP_DB) REPORT=$(PD)/2_floorplan.rpt \
	        $(call run_or,$(SCRIPTS)/floorplan.tcl,$(PD)/2_floorplan.log)'
	@cat $(PD)/2_floorplan.rpt

gpl: floorplan
	@$(STAGE) gpl $(STAMPS)/gpl $(GPL_DB) "$(TOOLS_KEY)" \
	    $(FP_DB) constraints/func.sdc $(COMMON_TCL) $(GPL_TCL) -- \
	    bash -c '$(OR_ENV) IN_DB=$(FP_DB) OUT_DB=$(GPL_DB) REPORT=$(PD)/3_gpl.rpt \
	        SDC=constraints/func.sdc $(call run_or,$(SCRIPTS)/global_place.tcl,$(PD)/3_gpl.log)'
	@cat $(PD)/3_gpl.rpt

place: gpl
	@$(STAGE) place $(STAMPS)/place $(PLACE_DB) "$(TOOLS_KEY)" \
	    $(GPL_DB) constraints/func.sdc $(COMMON_TCL) $(PLACE_TCL) -- \
	    bash -c '$(OR_ENV) IN_DB=$(GPL_DB) OUT_DB=$(PLACE_DB) REPORT=$(PD)/3_place.rpt \
	        TIMING=$(PD)/3_place_timing.rpt SDC=constraints/func.sdc \
	        $(call run_or,$(SCRIPTS)/place.tcl,$(PD)/3_place.log)'
	@cat $(PD)/3_place.rpt

# Flow gate on the globally placed design, in both modes.
check-flow: gpl
	@for mode in func shift; do \
	    $(OR_ENV) IN_DB=$(GPL_DB) SDC=constraints/$$mode.sdc MODE=$$mode \
	        $(OR_RUN) $(SCRIPTS)/check_flow.tcl > $(PD)/check_flow_$$mode.log 2>&1 \
	        || { grep -E 'CHECK-|Error' $(PD)/check_flow_$$mode.log; exit 1; }; \
	    grep -E '^CHECK-' $(PD)/check_flow_$$mode.log; \
	done

# Layout checker on the most advanced database: the placed one when it
# exists and is current, else the globally placed one (CHECK_DB overrides).
CHECK_DB ?= $(if $(wildcard $(STAMPS)/place),$(PLACE_DB),$(GPL_DB))
check:
	@$(OR_ENV) IN_DB=$(CHECK_DB) FP_REPORT=$(PD)/2_floorplan.rpt \
	    $(OR_RUN) $(SCRIPTS)/check_layout.tcl 2>&1 | tee $(PD)/check_layout.log | grep -E '^(PASS|FAIL|[0-9]+ passed)'; \
	    exit $${PIPESTATUS[0]}

# Each case under tests/cases/ alters the checked design in memory; the
# checker must fail on the item that the case names on its 'expect:' line.
check-bad:
	@for case in tests/cases/*.tcl; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if [[ -z $$expect ]]; then echo "$$case: no expect line"; exit 1; fi; \
	    set +e; \
	    $(OR_ENV) IN_DB=$(CHECK_DB) FP_REPORT=$(PD)/2_floorplan.rpt CHECK_CASE=$$case \
	        $(OR_RUN) $(SCRIPTS)/check_layout.tcl > $(PD)/check_bad.log 2>&1; \
	    rc=$$?; set -e; \
	    grep -E '^FAIL' $(PD)/check_bad.log || true; \
	    if [[ $$rc -eq 0 ]]; then echo "$$case: the checker passed a bad design"; exit 1; fi; \
	    if ! grep -q "^FAIL $$expect" $(PD)/check_bad.log; then \
	        echo "$$case: the checker failed, but not on $$expect"; exit 1; fi; \
	    echo "$$case: failed on $$expect, as it must"; \
	done

ci-flow: gpl
	@$(MAKE) --no-print-directory check-flow
	@$(MAKE) --no-print-directory check CHECK_DB=$(GPL_DB)
	@$(MAKE) --no-print-directory check-bad CHECK_DB=$(GPL_DB)

# Function checks of the sign-off command: bench, coverage and mutants
SIGNOFF_CONFIG := signoff/tage.toml
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the globally placed database
early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(GPL_DB) --out build/signoff/early

# The same function checks on a patched copy with the ECO's patches
ECO_FUNCTION := build/eco/function
eco-bench:
	rm -rf $(ECO_FUNCTION)
	eco/apply.sh $(ECO_FUNCTION)
	cd $(ECO_FUNCTION) && signoff run signoff/tage_eco.toml --only design,bench,coverage,mutants \
	    --out $(REPO)/build/signoff/eco_function

ci: bench eco-bench eco-except-bad eco-wires-bad eco-paths-bad ci-flow early

clean-flow:
	rm -rf $(BUILD)/synth $(PD) $(STAMPS)
include flow/backend.mk
include flow/views.mk
include flow/verify.mk

# Whole sign-off: the original layout, then the ECO applied to it, each by
# the sign-off command and the project's own checks. Each run's figures are
# recorded in runs/signoff.csv under its own name.
SIGNOFF_JOBS ?= 12
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-original || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

signoff-original: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff/tage || status=1; \
	$(MAKE) --no-print-directory check CHECK_DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-sim DB=$(FINAL_DB) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	exit $${status:-0}

# The ECO's sign-off runs in the patched copy, whose RTL, model, bench and
# specification carry the patches; its recorded figures are copied back.
# The patches leave signoff/ alone, so the copy takes the current one.
signoff-eco: eco-final
	cp signoff/* $(ECO_COPY)/signoff/
	(cd $(ECO_COPY) && signoff run signoff/tage_eco.toml -j $(SIGNOFF_JOBS) --record \
	    --out $(REPO)/build/signoff/tage_eco) || status=1; \
	{ grep -v '^tage_eco,' runs/signoff.csv; grep '^tage_eco,' $(ECO_COPY)/runs/signoff.csv; } > runs/signoff.csv.new \
	    && mv runs/signoff.csv.new runs/signoff.csv || status=1; \
	$(MAKE) --no-print-directory check CHECK_DB=$(ECO_FINAL)/tage_eco.odb || status=1; \
	$(MAKE) --no-print-directory clock-report-eco || status=1; \
	$(MAKE) --no-print-directory scan-sim DB=$(ECO_FINAL)/tage_eco.odb VERIFY=build/verify/eco || status=1; \
	$(MAKE) --no-print-directory -C $(ECO_COPY) xcheck BUILD=build/synth VERIFY=$(REPO)/build/verify/eco || status=1; \
	$(MAKE) --no-print-directory eco-null || status=1; \
	$(MAKE) --no-print-directory eco-paths || status=1; \
	exit $${status:-0}
include eco/eco.mk

# Proof that an allocation never targets an entry with a useful count, the
# reason why the mutant at tage_tile.sv line 393 cannot be killed
.PHONY: formal
formal:
	tests/formal/run.sh

# Pictures of the placed cells by unit, with the SRAMs outlined
# With PICTURE_BASE set, the cells added or resized against that database
# are marked. The pictures in runs/ are made by this target.
PICTURE_DB   ?= $(FINAL_DB)
PICTURE_BASE ?=
PICTURE      ?= build/pictures/placed.png
PICTURE_WORK := build/pictures/$(notdir $(basename $(PICTURE)))
.PHONY: pictures
pictures:
	@mkdir -p build/pictures $(dir $(PICTURE))
	@$(OR_ENV) IN_DB=$(PICTURE_DB) BASE_DB=$(PICTURE_BASE) OUT=$(PICTURE_WORK).csv \
	    $(call run_or,$(SCRIPTS)/cell_map.tcl,$(PICTURE_WORK).log)
	python3 $(SCRIPTS)/cell_map.py $(PICTURE_WORK).csv $(PICTURE)

# Pin-order table from the final database; the generated file is committed
.PHONY: pin-order
pin-order: final
	$(OR_ENV) IN_DB=$(FINAL_DB) OUT=doc/pin_order.csv $(OR_RUN) $(SCRIPTS)/pin_order.tcl
