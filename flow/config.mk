# ORFS design configuration

export DESIGN_NAME = prasiolite_uci
export PLATFORM    = asap7
PROJECT_DIR       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR

# Sources and constraints
ifeq ($(origin VERILOG_FILES),undefined)
  DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
  export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE          ?= $(PROJECT_DIR)/constraints/func.sdc

# Memories
MACRO_NAMES             = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fake.*

# Libraries and corners
# RVT is loaded for the clock gate that the wrapper names, and for leakage recovery.
export ASAP7_USE_VT     = LVT SLVT RVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# Synthesis
# The script synthesizes flat and maps logic with ABC once, after clock gating and flop mapping.
export SYNTH_SCRIPT          = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_HIERARCHICAL    = 0
export ADDER_MAP_FILE        =
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CLOCK_GATE_MIN_FLOPS  = 8

# Floorplan
# ORFS clears SDC_FILE after synthesis; the scan swap reads the constraints again by this name.
export CONSTRAINTS_SDC     = $(SDC_FILE)
export DIE_AREA            = 0 0 274.86 137.43
export CORE_AREA           = 2.16 2.16 272.70 135.27
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/floorplan_post.tcl
export IO_CONSTRAINTS      = $(PROJECT_DIR)/flow/pins.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/scripts/product_rules.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
export PRE_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_post.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/resize_post.tcl
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
