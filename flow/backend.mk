# Flow from placement to the hand-off views

BACKEND_CONFIG := $(CURDIR)/flow/config_backend.mk
BACKEND_VIEWS  := $(FLOW_WORK)/views

# Detailed routing takes most of the run, so it gets more threads than the other stages.
ROUTE_CORES ?= 14

ORFS_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(BACKEND_CONFIG) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) \
  VERILOG_FILES='$(FLOW_VERILOG)' DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Each stage hashes the settings of its own and the earlier stages only.
CTS_INPUTS = $(FLOW_STAMPS)/place flow/config.mk <(sed '/^\# Routing/,$$d' flow/config_backend.mk) \
  flow/cts_pre.tcl flow/cts_post.tcl flow/cts_balance.tcl flow/clock_leaves.tcl flow/clock_sides.tcl flow/clock_repeat.tcl scripts/product_rules.tcl constraints/*.sdc \
  scripts/check_clock_pins.tcl
GLOBAL_ROUTE_INPUTS = $(FLOW_STAMPS)/cts <(sed '/^\# Final report/,$$d' flow/config_backend.mk) \
  flow/route_pre_global.tcl flow/route_post_global.tcl
ROUTE_INPUTS = $(FLOW_STAMPS)/global-route flow/route_trunks.tcl flow/route_trunk_strays.tcl flow/route_trunk_check.tcl \
  flow/route_trunk_fixed.tcl flow/trunk_wires.tcl flow/route_pre_detail.tcl scripts/product_rules.tcl \
  <(echo detailed routing threads $(ROUTE_CORES))
ECO_INPUTS = $(FLOW_STAMPS)/route-repair flow/eco_extract.tcl flow/eco_skew.tcl flow/eco.tcl constraints/*.sdc /opt/signoff/sdc.tcl \
  <(sed '/^\# Final report/,$$d' flow/config_backend.mk) <(echo eco threads $(FLOW_CORES))
FINAL_INPUTS = $(FLOW_STAMPS)/eco flow/config_backend.mk flow/final_pre.tcl flow/final_report.tcl \
  flow/cts_report.tcl
VIEWS_INPUTS = $(FLOW_STAMPS)/final flow/views_abstract.tcl flow/views_liberty.tcl flow/views_netlist.tcl \
  flow/views_sdc.tcl constraints/*.sdc /opt/signoff/sdc.tcl
RULES_INPUTS = $(FLOW_STAMPS)/final scripts/rules_report.tcl scripts/product_rules.tcl

.PHONY: cts global-route route route-repair routed-drc eco final views rules routed-image

# Report a stage at each corner in a session of its own. $(1) stage, $(2) parasitics
define stage_report
$(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/cts_report.tcl RUN_LOG_NAME_STEM=$(1)_report_slow \
	    REPORT_STEM=$(1) REPORT_PARASITICS=$(2) CORNERS=slow && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/cts_report.tcl RUN_LOG_NAME_STEM=$(1)_report_fast \
	    REPORT_STEM=$(1) REPORT_PARASITICS=$(2) CORNERS=fast && \
	  grep -q "^Clock report: done" $(FLOW_LOGS)/$(1)_report_slow.log && \
	  grep -q "^Clock report: done" $(FLOW_LOGS)/$(1)_report_fast.log
endef

# Build the placement only where none exists
$(FLOW_RESULTS)/3_4_place_resized.odb:
	$(MAKE) place

cts: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(call flow_stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,\
	  $(ORFS_BACKEND) do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts && \
	  CLOCK_PINS_DB=$(FLOW_RESULTS)/4_cts.odb openroad -no_splash -exit scripts/check_clock_pins.tcl && \
	  $(call stage_report,4_cts,placement))

global-route: cts
	$(call flow_stage,global-route,$(GLOBAL_ROUTE_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,\
	  $(ORFS_BACKEND) do-5_1_grt && \
	  $(call stage_report,5_1_grt,global_routing))

# The clock trunks are routed first, in sessions of their own. The router then checks their wires
# (flow/route_trunk_check.tcl), and every trunk wire that it finds clean is made FIXED, so that the full
# detailed routing cannot rip it up (flow/route_trunk_fixed.tcl); a trunk net named in a violation stays
# ROUTED, for the full routing to repair. Detailed routing starts from that database: it reads the global
# routes from its results folder, so it is given a folder that holds the trunk database under the
# global-route name. After it, every trunk wire is ROUTED again (5_2_route_drt.odb).
TRUNK_RESULTS = $(FLOW_RESULTS)/trunks

route: global-route
	$(call flow_stage,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_2_route_drt.odb,\
	  rm -rf $(TRUNK_RESULTS) && mkdir -p $(TRUNK_RESULTS) && \
	  $(ORFS_BACKEND) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_trunks.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_trunks TRUNK_DB=$(TRUNK_RESULTS)/5_1_grt.odb && \
	  grep -q "^Trunk routing: done" $(FLOW_LOGS)/5_2_route_trunks.log && \
	  cp $(FLOW_RESULTS)/5_1_grt.sdc $(TRUNK_RESULTS)/5_1_grt.sdc && \
	  $(ORFS_BACKEND) NUM_CORES=$(ROUTE_CORES) RESULTS_DIR=$(TRUNK_RESULTS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/route_trunk_strays.tcl RUN_LOG_NAME_STEM=5_2_route_trunk_strays \
	    TRUNK_DB=$(TRUNK_RESULTS)/5_1_grt.odb && \
	  grep -q "^Trunk strays: done" $(FLOW_LOGS)/5_2_route_trunk_strays.log && \
	  $(ORFS_BACKEND) NUM_CORES=$(ROUTE_CORES) RESULTS_DIR=$(TRUNK_RESULTS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/route_trunk_check.tcl RUN_LOG_NAME_STEM=5_2_route_trunk_check \
	    CHECK_REPORT=$(FLOW_REPORTS)/5_route_trunk_check.txt && \
	  grep -q "^Trunk check: done" $(FLOW_LOGS)/5_2_route_trunk_check.log && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/route_trunk_fixed.tcl RUN_LOG_NAME_STEM=5_2_route_trunk_fixed \
	    FIX_IN=$(TRUNK_RESULTS)/5_1_grt.odb FIX_OUT=$(TRUNK_RESULTS)/5_1_grt.odb FIX_TYPE=FIXED \
	    FIX_HOLD_REPORT=$(FLOW_REPORTS)/5_route_trunk_check.txt && \
	  grep -q "^Trunk fixed: done" $(FLOW_LOGS)/5_2_route_trunk_fixed.log && \
	  $(ORFS_BACKEND) NUM_CORES=$(ROUTE_CORES) RESULTS_DIR=$(TRUNK_RESULTS) do-5_2_route && \
	  mv $(TRUNK_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/route_trunk_fixed.tcl RUN_LOG_NAME_STEM=5_2_route_trunk_routed \
	    FIX_IN=$(FLOW_RESULTS)/5_2_route_drt.odb FIX_OUT=$(FLOW_RESULTS)/5_2_route_drt.odb FIX_TYPE=ROUTED && \
	  grep -q "^Trunk fixed: done" $(FLOW_LOGS)/5_2_route_trunk_routed.log)

# While the trunk wires are FIXED, the full routing holds the nets beside them to the LEF's spacing, not
# to the trunk rule's. The router's check of the database with every wire ROUTED names what the trunk rule
# then finds (a failing check is expected here, a check that did not run is not), the router routes the
# other nets named in it anew (flow/route_repair.tcl), and its own check of the result must find nothing
# (routed-drc) before the filler cells go in.
ROUTE_REPAIR_INPUTS = $(FLOW_STAMPS)/route flow/route_repair.tcl flow/trunk_wires.tcl scripts/check_routed_drc.tcl \
  <(echo detailed routing threads $(ROUTE_CORES))

route-repair: route
	$(call flow_stage,route-repair,$(ROUTE_REPAIR_INPUTS),$(FLOW_RESULTS)/5_route.odb,\
	  $(MAKE) routed-drc ROUTED_DRC_DB=$(FLOW_RESULTS)/5_2_route_drt.odb \
	    ROUTED_DRC_REPORT=$(FLOW_REPORTS)/5_route_drc_before_repair.rpt \
	    ROUTED_DRC_LOG=$(FLOW_LOGS)/5_2_route_drc_before_repair.log; \
	  grep -Eq "^Routed DRC: [0-9]+ violations" $(FLOW_LOGS)/5_2_route_drc_before_repair.log && \
	  $(ORFS_BACKEND) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_repair REPAIR_DRC_REPORT=$(FLOW_REPORTS)/5_route_drc_before_repair.rpt && \
	  grep -q "^Route repair: done" $(FLOW_LOGS)/5_2_route_repair.log && \
	  $(MAKE) routed-drc && \
	  $(ORFS_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc)

# The router's check of a routed database with every wire ROUTED (scripts/check_routed_drc.tcl); fails on
# any violation or unrouted net
ROUTED_DRC_DB     ?= $(FLOW_RESULTS)/5_2_route.odb
ROUTED_DRC_REPORT ?= $(FLOW_REPORTS)/5_route_drc_check.rpt
ROUTED_DRC_LOG    ?= $(FLOW_LOGS)/5_2_route_drc_check.log

routed-drc:
	@mkdir -p $(dir $(ROUTED_DRC_REPORT)) $(dir $(ROUTED_DRC_LOG))
	ROUTED_DRC_DB=$(ROUTED_DRC_DB) ROUTED_DRC_REPORT=$(ROUTED_DRC_REPORT) NUM_CORES=$(ROUTE_CORES) \
	  openroad -no_splash -exit scripts/check_routed_drc.tcl > $(ROUTED_DRC_LOG) 2>&1; status=$$?; \
	  grep "^Routed DRC" $(ROUTED_DRC_LOG); \
	  test $$status -eq 0 && grep -q "^Routed DRC: PASS" $(ROUTED_DRC_LOG)

# Repair the last setup and hold misses on the routed database by threshold voltage
# The swaps keep every wire, so the final stage reads the ECO's database as the routed one.
eco: route-repair
	$(call flow_stage,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/5_route.odb,\
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract && \
	  grep -q "^ECO extraction: done" $(FLOW_LOGS)/5_3_eco_extract.log && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_3_skew CORNERS=slow && \
	  grep -q "^Clock skew ECO: done" $(FLOW_LOGS)/5_3_skew.log && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco && \
	  grep -q "^ECO: done" $(FLOW_LOGS)/5_3_eco.log)

final: eco
	$(call flow_stage,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,\
	  $(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_report_slow \
	    CORNERS=slow && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_final_report_fast \
	    CORNERS=fast && \
	  grep -q "^Final report: done" $(FLOW_LOGS)/6_final_report_slow.log && \
	  grep -q "^Final report: done" $(FLOW_LOGS)/6_final_report_fast.log)

# Write every view, the Liberty of each corner in a session of its own
# The platform names its typical libraries TC, and the flow loads only slow and fast.
# Each mode's constraints are written in a session of their own, as sign-off reads them.
VIEWS_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

views: final
	$(call flow_stage,views,$(VIEWS_INPUTS),$(BACKEND_VIEWS)/prasiolite_uci.lef,\
	  rm -rf $(BACKEND_VIEWS) && mkdir -p $(BACKEND_VIEWS) && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=7_views_abstract \
	    VIEWS_DIR=$(BACKEND_VIEWS) && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/views_netlist.tcl RUN_LOG_NAME_STEM=7_views_netlist \
	    VIEWS_DIR=$(BACKEND_VIEWS) && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_func \
	    VIEWS_DIR=$(BACKEND_VIEWS) VIEW_MODE=func \
	    VIEW_SDC_FILES='$(CURDIR)/constraints/func.sdc $(CURDIR)/constraints/scan_hops.sdc' && \
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_shift \
	    VIEWS_DIR=$(BACKEND_VIEWS) VIEW_MODE=shift VIEW_SDC_FILES=$(CURDIR)/constraints/shift.sdc && \
	  for corner in slow typical fast; do \
	    $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/flow/views_liberty.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	      VIEWS_DIR=$(BACKEND_VIEWS) CORNERS=$$corner $(VIEWS_TYPICAL_LIBS) && \
	    grep -q "^Views: prasiolite_uci_.*lib written" $(FLOW_LOGS)/7_views_$$corner.log || exit 1; \
	  done && \
	  cp $(FLOW_RESULTS)/6_final.gds $(BACKEND_VIEWS)/prasiolite_uci.gds)

rules: final
	$(call flow_stage,rules,$(RULES_INPUTS),$(FLOW_REPORTS)/rules_report.txt,\
	  $(ORFS_BACKEND) run RUN_SCRIPT=$(CURDIR)/scripts/rules_report.tcl RUN_LOG_NAME_STEM=7_rules_report \
	    RULES_DB=$(FLOW_RESULTS)/6_final.odb RULES_REPORT=$(FLOW_REPORTS)/rules_report.txt && \
	  grep -q "^Rules report: pass" $(FLOW_LOGS)/7_rules_report.log)

# Draw the routed metal layers from the GDS
routed-image: final
	$(PYTHON_EXE) flow/route_image.py $(FLOW_RESULTS)/6_final.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  $(FLOW_WORK)/routed.png 2400
