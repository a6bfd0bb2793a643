# Timing repair on the routed database
#
# One round: the extracted parasitics in every corner, repair of slew, setup and hold, legalization
# that moves only the new and resized cells, and detailed routing of the nets whose pins changed.
# Every other routed net keeps its wires. Reads 5_2_route_drt.odb and writes 5_2_route_eco.odb, which
# the final stage does not take yet.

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

# Read the routed parasitics into every corner
# The kit has one set of extraction rules, so every corner reads the same SPEF. It comes from a
# session of its own (eco_extract.tcl), since extraction changes the wires that routing then reads.
proc eco_read_spef { spef } {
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

eco_read_spef $::env(RESULTS_DIR)/5_2_eco_routed.spef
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

# Buffer the clock pins whose slew is over the target at the slow corner
# The tree builder sizes on its own estimates, and long leaf wires reach some clock pins with more
# slew than sign-off allows (60 ps at the typical corner, about 64 ps at the slow one). Each such
# group of pins on one net gets a buffer at its centre, ahead of the timing repair.
proc eco_clock_slew { target } {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if { $slew > $target } {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set count 0
  dict for {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr { $x / [llength $pins] / $dbu }]
    set y [expr { $y / [llength $pins] / $dbu }]
    insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell BUFx12_ASAP7_75t_SL \
      -location [list $x $y] -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
    puts [format "ECO: clock buffer %d at (%.1f, %.1f) um for %d pins of %s" $count $x $y [llength $pins] $net]
    incr count
  }
  puts "ECO: $count clock buffers for pins over $target ps at the slow corner"
}

# Repair clock slew, data slew and capacitance, then setup and hold
# Data slew is held below sign-off's 320 ps at every corner with a margin, since the fast corner's
# Liberty allows more.
global_route -start_incremental
eco_clock_slew 60
set_max_transition 300 [current_design]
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
set ::eco_rerouted {}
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
  lappend ::eco_rerouted $net
  set ::eco_reroute_name($name) 1
}
puts "ECO: [llength $::eco_rerouted] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Keep the guides of the changed nets only
# Detailed routing routes every net that has a guide, over its old wires, so the guides of the
# global routing stage that the database still holds would make it start every net again (1.7 million
# violations in the first pass, runs route-05 and eco-01).
set kept 0
foreach net [$::eco_block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [info exists ::eco_reroute_name([$net getName])] } {
    continue
  }
  if { [llength [$net getGuides]] > 0 } {
    $net clearGuides
    incr kept
  }
}
puts "ECO: guides cleared on $kept routed nets"

# Route the changed nets
proc eco_route { } {
  set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1 \
    -drc_report_iter_step 5]
  # The passes stop at 12: after that the count no longer fell, and each pass took 9 minutes (run route-06).
  lappend route_arguments -droute_end_iter 12
  detailed_route {*}$route_arguments
}
eco_route
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets."
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb

# Report on the new routes with their extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_rerouted.spef
eco_read_spef $::env(RESULTS_DIR)/5_2_eco_rerouted.spef
eco_report "rerouted"
puts "ECO: done"
