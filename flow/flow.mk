# Flow through global placement

FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/prasiolite_uci/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/prasiolite_uci/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/prasiolite_uci/base
FLOW_STAMPS  := $(FLOW_WORK)/stamps
FLOW_CORES   ?= 8

FLOW_VERILOG ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json))
FLOW_SDC     ?= $(CURDIR)/constraints/func.sdc

# The platform sets DONT_USE_CELLS unconditionally, so the list goes on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH after synthesis.
# SDFHx2 to SDFHx4 stay usable, so that repair can upsize a scan flop that drives a wide select.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES='$(FLOW_VERILOG)' SDC_FILE=$(FLOW_SDC) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Settings enter the stage hashes with paths relative to the checkout, so that a copy elsewhere keeps them.
FLOW_SETTINGS = $(patsubst $(CURDIR)/%,%,$(FLOW_VERILOG) $(FLOW_SDC)) $(FLOW_DONT_USE) $(FLOW_CORES)

# Synthesis reads only the configuration above its floorplan section.
SYNTH_INPUTS = $(FLOW_VERILOG) $(FLOW_SDC) <(sed '/^\# Floorplan/,$$d' flow/config.mk) flow/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth flow/config.mk flow/layer_rc.tcl flow/floorplan_post.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/floorplan_checks.tcl \
  scripts/product_rules.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/floorplan flow/config.mk flow/place_pre.tcl flow/place_post.tcl flow/resize_post.tcl \
  scripts/scan_stitch.tcl \
  constraints/*.sdc scripts/product_rules.tcl
PLACE_REPORT_INPUTS = $(FLOW_STAMPS)/place flow/place_report.tcl flow/layout_image.py

# Run a stage only when the content of its inputs has changed
# Dates are no guide, because every checkout is laid anew. $(1) stage, $(2) inputs, $(3) result, $(4) commands
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$(cat $(2) | sha256sum | cut -c1-16)-$$(echo '$(FLOW_SETTINGS)' | sha256sum | cut -c1-8); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  echo "$(1): running ($$hash)"; \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(4) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan place place-report check-floorplan

synth:
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,\
	  $(ORFS) do-floorplan && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan_checks.tcl RUN_LOG_NAME_STEM=2_floorplan_checks && \
	  grep -q "^Floorplan checks: done" $(FLOW_LOGS)/2_floorplan_checks.log)

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_4_place_resized.odb,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized)

# Report the placement: timing, a global route for congestion, the IR estimate and the placed picture
# A stage of its own, outside CI: its global route took 37 of the 82 minutes of CI on the current
# synthesis (run route-06), and no check that CI runs reads it. make signoff runs it.
place-report: place
	$(call flow_stage,place-report,$(PLACE_REPORT_INPUTS),$(FLOW_WORK)/placed.png,\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report && \
	  grep -q "^Place report: done" $(FLOW_LOGS)/3_place_report.log && \
	  $(PYTHON_EXE) flow/layout_image.py $(FLOW_REPORTS)/place_layout.txt $(FLOW_WORK)/placed.png 2400)

check-floorplan: place
	FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_DB=$(FLOW_RESULTS)/3_4_place_resized.odb \
	  openroad -no_splash -exit scripts/check_floorplan.tcl
