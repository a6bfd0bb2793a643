# Extract the routed database for the ECO
# A session of its own: extraction orders the wires of every net in the database, and detailed
# routing in the same session then read 1.7 million violations off the unchanged nets (run eco-01).
# The ECO reads the SPEF that this writes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_routed.spef
puts "ECO extraction: done"
