# Timing repair on the routed database
#
# One round: the extracted parasitics in every corner, repair of slew, setup and hold, legalization
# that moves only the new and resized cells, and detailed routing of the nets whose pins changed.
# Every other routed net keeps its wires. Reads 5_2_route_drt.odb and writes 5_2_route.odb, which the
# fill step of the flow then takes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc

# Take the global routing settings of the global routing stage
source $::env(PROJECT_DIR)/flow/route_pre_global.tcl
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set ::eco_block [ord::get_db_block]

# Give the worst setup and hold slack of each corner
proc eco_report { label } {
  foreach corner $::env(CORNERS) {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
    set failing_setup [llength [find_timing_paths -path_delay max -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    set failing_hold [llength [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts [format "ECO: %s %s setup %.1f ps (%d failing), hold %.1f ps (%d failing)" $label $corner \
      $setup $failing_setup $hold $failing_hold]
  }
}

# Extract the routed parasitics and read them into every corner
# The extraction lands in a process corner of its own, which the timing corners do not see, so the
# SPEF is written and read back once for each corner (the kit has one set of extraction rules).
proc eco_extract { stem } {
  if { ![info exists ::eco_process_corner] } {
    define_process_corner -ext_model_index 0 X
    set ::eco_process_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# What each net connects and where, to find the nets that the repair changes
proc eco_net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

eco_extract 5_2_eco_routed
eco_report "routed"

# Signatures of the routed signal nets before the repair
array set ::eco_before {}
foreach net [$::eco_block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set ::eco_before([$net getName]) [eco_net_signature $net]
}
array set ::eco_master {}
foreach inst [$::eco_block getInsts] {
  set ::eco_master([$inst getName]) [[$inst getMaster] getName]
}

# Repair slew and capacitance, then setup and hold
global_route -start_incremental
repair_design_helper
repair_timing_helper

# Legalize only the new and resized cells: every other placed cell is locked while the legalizer runs
set locked {}
set changed 0
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if { [info exists ::eco_master($name)] && $::eco_master($name) == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "ECO: $changed new or resized cells, [llength $locked] cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, so that only those are routed again
set rerouted 0
foreach net [$::eco_block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [info exists ::eco_before($name)] && $::eco_before($name) == [eco_net_signature $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route the changed nets
proc eco_route { } {
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 \
    -drc_report_iter_step 5]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_arguments
}
eco_route
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

# Report on the new routes with their extraction
eco_extract 5_2_eco_rerouted
eco_report "rerouted"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "ECO: done"
