# Backend configuration

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints after synthesis
# ORFS clears SDC_FILE after synthesis, so the later stages read the constraints under a name of their own.
export BACKEND_SDC_FILES = $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/scan_hops.sdc

# Reports
# Each stage has a report script of its own, and the stock metrics take minutes a stage here.
export SKIP_REPORT_METRICS = 1

# Margins (ps)
# The memories' Liberty asks about 50 ps of hold at every input, which repair covers with this margin on top.
# Repair after the tree and again on the global routes covers setup and hold.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Detailed placement
# DPO does not keep the padding, so only the legalizer moves cells.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/scripts/product_rules.tcl
export ENABLE_DPO           = 0

# Clock tree
# One SLVT buffer size builds every tree, and the non-default rule goes on the trunk before routing,
# because the resizer stops on trunk nets that carry one (ODB-0445). Leaf clusters hold up to the
# 24 registers of a clock gate clone within 30 um, since one leaf net of six registers took 80 ps
# on the global routes of run route-03. The tree builder counts the clock gates' clock pins as macro
# sinks, which it clusters four to a leaf within 84 um by default: those leaf wires took up to 89 ps
# and 280 ps of slew once routed, against 9.5 ps estimated (run route-06), so they are held to 20 um.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 24 \
  -sink_clustering_max_diameter 30 -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
  -repair_clock_nets -balance_levels \
  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL -apply_ndr none

# Routing
# Setup repair on the global routes and on the routed database works the worst 5% of the failing
# endpoints. The full list went at 15 endpoints a minute with the worst slack held at -52.7 ps by a
# memory read path (run route-05).
export TNS_END_PERCENT       = 5
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_pre_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post_global.tcl
export PRE_DETAIL_ROUTE_TCL  = $(PROJECT_DIR)/flow/route_pre_detail.tcl
export SKIP_ANTENNA_REPAIR   = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report and views
export PRE_FINAL_REPORT_TCL  = $(PROJECT_DIR)/flow/final_pre.tcl
