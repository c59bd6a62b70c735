# ORFS synthesis settings

# ORFS runs from its own folder, so paths are made absolute from this file.

FLOW_REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM         = asap7
export DESIGN_NAME      = tage
export DESIGN_NICKNAME  = tage

# RTL: the "files" list of the design description (design.json at the
# repository root, unless DESIGN_JSON names another one). Relative entries
# count from the repository root.
DESIGN_JSON ?= $(FLOW_REPO_ROOT)/design.json
FLOW_RTL_LIST := $(shell cd $(FLOW_REPO_ROOT) && python3 -c 'import json,os,sys; d=json.load(open(sys.argv[1])); print(" ".join(os.path.abspath(f) for f in d["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(FLOW_RTL_LIST)),)
  $(error no RTL files could be read from $(DESIGN_JSON))
endif
export VERILOG_FILES    = $(FLOW_RTL_LIST)
export SYNTH_HDL_FRONTEND = slang

# Number of tagged tables; empty keeps the RTL default.
NUM_TABLES ?=
ifneq ($(strip $(NUM_TABLES)),)
  export VERILOG_TOP_PARAMS = NUM_TABLES $(NUM_TABLES)
endif

# Synthesis reads the functional-mode constraints; ABC gets the period here
# in ps, because the SDC computes its values and is not parsed by sed.
export SDC_FILE               = $(FLOW_REPO_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# SRAM macros of the platform.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Map at the slow corner (the platform defaults to the fast one).
export CORNER = WC

# LVT first: flops and clock buffers come from the first Vt named.
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size;
# leave adders to the generic mapping, and skip the coarse ABC pass so that
# only the final delay-driven mapping runs.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Flat synthesis. The instantiated clock gates (ICGx1 inside
# tage_clock_gate) are kept as cells; ICG* stays barred from inference.
export SYNTH_HIERARCHICAL = 0

# DONT_USE_CELLS is given on make's command line by the top-level Makefile
# (the platform overwrites it here): it adds DFFHQx4, which has no scan twin.
