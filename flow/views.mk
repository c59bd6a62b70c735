# tage: hand-off views
#
# Included by the top-level Makefile, whose variables it uses.

VIEWS_DB        ?= build/final/tage.odb
VIEWS_GDS       ?= build/final/tage.gds
VIEWS_NAME      ?= tage
VIEWS_OUT       ?= build/views/$(VIEWS_NAME)
VIEWS_THREADS   ?= 4

ECO_VIEWS_DB    ?= build/eco/final/tage_eco.odb
ECO_VIEWS_GDS   ?= build/eco/final/tage_eco.gds
ECO_VIEWS_NAME  ?= tage_eco

VIEWS_WORK      = $(VIEWS_OUT)/work
VIEWS_BASE      = $(VIEWS_OUT)/$(VIEWS_NAME)
VIEW_FILES      = $(addprefix $(VIEWS_BASE),.gds .lef .v \
                  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(MODES),_$(mode).sdc))
# The timing models are written from a copy of the functional SDC without
# set_driving_cell, because write_timing_model counts the clock port's
# driving cell into every arc.
VIEWS_MODEL_SDC = $(VIEWS_WORK)/func_no_driver.sdc

VIEWS_ENV       = $(OR_ENV) THREADS=$(VIEWS_THREADS) IN_DB=$(VIEWS_DB)

# $(call VIEWS_RUN,SCRIPT,STEP): one openroad session, its log and time
# kept in the work folder, its progress lines shown.
VIEWS_RUN       = $(TIMED) -o $(VIEWS_WORK)/$(2).time \
                  $(OPENROAD) -exit -no_splash -threads $(VIEWS_THREADS) $(SCRIPTS)/$(1) \
                  > $(VIEWS_WORK)/$(2).log 2>&1 \
                  || { tail -40 $(VIEWS_WORK)/$(2).log; echo "views: failed, see $(VIEWS_WORK)/$(2).log"; exit 1; }; \
                  grep '^views:' $(VIEWS_WORK)/$(2).log

.PHONY: views views-eco

# Views of a database (VIEWS_DB, VIEWS_GDS, VIEWS_NAME, VIEWS_OUT)
# The sessions run one at a time, because each holds the whole block
# (up to 2.5 GB).
views:
	@for input in $(VIEWS_DB) $(VIEWS_GDS); do \
	    if [[ ! -s $$input ]]; then echo "views: $$input is missing or empty"; exit 1; fi; \
	done
	@echo "views: $(VIEWS_NAME) from $(VIEWS_DB) into $(VIEWS_OUT)"
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEW_FILES)

	@cp $(VIEWS_GDS) $(VIEWS_BASE).gds
	@$(VIEWS_ENV) OUT_DIR=$(VIEWS_OUT) NAME=$(VIEWS_NAME) \
	    $(call VIEWS_RUN,views.tcl,extract)

	@for mode in $(MODES); do \
	    $(VIEWS_ENV) SPEF_BASE=$(VIEWS_BASE) SDC=constraints/$$mode.sdc MODE=$$mode \
	        OUT=$(VIEWS_BASE)_$$mode.sdc $(call VIEWS_RUN,views_sdc.tcl,sdc_$$mode); \
	done

	@sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $(VIEWS_MODEL_SDC)
	@if grep -q set_driving_cell $(VIEWS_MODEL_SDC); then \
	    echo "views: set_driving_cell is left in $(VIEWS_MODEL_SDC)"; exit 1; fi
	@for corner in $(CORNERS); do \
	    $(VIEWS_ENV) SPEF=$(VIEWS_BASE)_$$corner.spef SDC=$(VIEWS_MODEL_SDC) CORNER=$$corner \
	        LIBRARY=$(VIEWS_NAME)_$$corner OUT=$(VIEWS_BASE)_$$corner.lib \
	        $(call VIEWS_RUN,views_model.tcl,model_$$corner); \
	done

	@$(OR_ENV) LEF=$(VIEWS_BASE).lef MODELS="$(foreach corner,$(CORNERS),$(VIEWS_BASE)_$(corner).lib)" \
	    $(call VIEWS_RUN,views_read.tcl,read)
	@$(SCRIPTS)/views_check.sh $(VIEW_FILES)

# Views of the ECO layout
views-eco:
	@$(MAKE) --no-print-directory views VIEWS_DB=$(ECO_VIEWS_DB) VIEWS_GDS=$(ECO_VIEWS_GDS) \
	    VIEWS_NAME=$(ECO_VIEWS_NAME) VIEWS_OUT=build/views/$(ECO_VIEWS_NAME)
