# Global routing completion: repair once more on the routes as they stand

# The stage repairs setup and hold on its global routes, then legalizes the new cells and routes the
# moved nets again. That last step took setup from +25.2 ps after the repair to -2.3 ps at the end of
# the stage on commit f31b171, and to -17.9 ps with a 50 ps setup margin (runs/closure-03.rst). A second
# repair on the routes as they stand, with one more legalization and incremental routing, held +25.3 ps
# and 10.0 ps of hold there (scratch run s5); a third round changed nothing. The hook runs inside the
# stage's procedure, with its margins, padding and cell restrictions in force.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_again.rpt
estimate_parasitics -global_routing
puts "Global routing: setup and hold after the second repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
