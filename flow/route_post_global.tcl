# Global routing completion: repair once more on the routes as they stand

# The stage repairs setup and hold on its global routes, then legalizes the new cells and routes the
# moved nets again. That last step took setup from +25.2 ps after the repair to -2.3 ps at the end of
# the stage on commit f31b171, and to -17.9 ps with a 50 ps setup margin (runs/closure-03.rst). A second
# repair on the routes as they stand, with one more legalization and incremental routing, held +25.3 ps
# and 10.0 ps of hold there (scratch run s5); a third round changed nothing. The hook runs inside the
# stage's procedure, with its margins, padding and cell restrictions in force.
estimate_parasitics -global_routing

# Take one delay buffer off the latest clock leaves of the core clock
# The leaves were balanced on placement estimates. On the global routes of scratch run s6 the leaf
# arrivals followed the routed ones within 4.3 ps (one standard deviation) but for a few leaves whose
# trunk wire the router took the long way: three clock-gate leaves under clkbuf_leaf_113_clk_core
# stood 17 ps later once routed, at 294 to 297 ps against 277 ps for the next, and set the clock skew.
# Every leaf whose arrival on the global routes lies within the window of the latest loses the last
# buffer of its balancing chain. On scratch run s7 that took 23 buffers off and the skew on the global
# routes from 85.9 to 72.5 ps at SS and from 61.8 to 47.2 ps at FF, and the second repair below met
# hold again (runs/closure-04.rst). Through the database instead of the resizer, the edits left the
# parasitics estimator out of step, and the repair stopped with EST-0104 (run clock-01).
source $::env(PROJECT_DIR)/flow/clock_leaves.tcl
set top_window 12.0
set top_block [ord::get_db_block]
set top_root [[$top_block findBTerm clk_core] getNet]
set top_leaves {}
foreach leaf [balance_leaves $top_root] {
  lassign $leaf net sinks
  lappend top_leaves [list $net [balance_arrival $sinks] $sinks]
}
set top_latest [tcl::mathfunc::max {*}[lmap leaf $top_leaves { lindex $leaf 1 }]]
set top_buffers {}
foreach leaf $top_leaves {
  lassign $leaf net arrival sinks
  if { $arrival < $top_latest - $top_window } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [string match clkdelay_* [[$iterm getInst] getName]] } {
      lappend top_buffers [[$iterm getInst] getName]
    }
  }
}

# Remove them through the resizer, which keeps the parasitics in step
# An empty list would make remove_buffers take every buffer of the design.
global_route -start_incremental
if { [llength $top_buffers] > 0 } {
  remove_buffers {*}$top_buffers
}
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_leaves.rpt
estimate_parasitics -global_routing
puts [format "Global routing: %d delay buffers taken off leaves within %.0f ps of the latest (%.1f ps)" \
  [llength $top_buffers] $top_window $top_latest]

# Upsize the clock drivers whose register clock pins see the most slew
# Sign-off allows 60 ps of clock slew at TT. The clock-gate clones of the tree stage drive their registers
# without a leaf buffer, and on run closure-09 two of them (ICGx4, 17 and 22 loads) read 61.5 and 60.6 ps at
# TT once routed, 76.1 and 78.1 ps at SS, while release 1.4 read 57.1 ps on the same net. A driver whose
# clock pins read over 65 ps at SS on the global routes takes the next size up, and the legalization and
# incremental routing below make room for it. The placement estimates read the first of those nets at
# 57.3 ps, so the global routes may read it below the routed figure too.
set top_slew_limit 65.0
set top_upsize { ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL }
array unset top_slew
array unset top_driver
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] || $slew <= $top_slew_limit } {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if { $driver == "" } {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  set top_driver($name) $cell
  set top_slew($name) [expr { [info exists top_slew($name)] ? max($top_slew($name), $slew) : $slew }]
}
set top_upsized 0
global_route -start_incremental
foreach name [lsort [array names top_slew]] {
  set master [get_property $top_driver($name) ref_name]
  if { ![dict exists $top_upsize $master] } {
    puts [format "Global routing: clock driver %s (%s) at %.1f ps has no larger size" $name $master $top_slew($name)]
    continue
  }
  replace_cell $top_driver($name) [dict get $top_upsize $master]
  puts [format "Global routing: clock driver %s at %.1f ps from %s to %s" $name $top_slew($name) $master \
    [dict get $top_upsize $master]]
  incr top_upsized
}
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_drivers.rpt

# Estimate on placement first, then on the global routes
# A cell swap outside the resizer leaves its nets marked in the parasitics estimator, and only a placement
# estimate clears them; the repair below stopped on them with EST-0104 when the global-route estimate
# came alone (run closure-10).
estimate_parasitics -placement
estimate_parasitics -global_routing
puts [format "Global routing: %d clock drivers upsized for slew over %.0f ps at SS" $top_upsized $top_slew_limit]

# Repair again, setup and hold, then slew
# The slew repair of the stage comes before its setup and hold repair, which resizes and buffers after
# it. On release 1.3's global routes net13754 then read 289 ps at the slow corner against the 224 ps that
# the stage repairs to; routed it read 344.8 ps and failed sign-off (runs/release-1.3.rst). So slew is
# repaired once more after the second setup and hold repair.
#
# The constraints are read again first, so that the port budgets count from the mean clock arrival on
# the global routes, as sign-off counts them on the routed tree, and not from the reference register
# that the tree stage picked on its estimates. The ECO stage does the same on the routed database.
# The paths from the input ports then repair with 15 ps of hold beyond the stage's margin, since the
# detailed routes move the clock arrivals that their hold counts from. With the reference of the tree
# stage and 10 ps, hold at FF from scan_in[11] fell from at least +14.8 ps on the global routes to
# -0.46 ps routed, and sign-off failed (run closure-08); without the extra margin scan_in[5] failed by
# 0.528 ps (run closure-07). A 15 ps margin for every endpoint buffered 2,739 of them without converging
# (run closure-07). Each port's minimum input delay is lowered by the extra margin for the repair and
# set back after it. With -add_delay OpenSTA keeps the smaller of two minimum delays, so the value is
# set back without it, which replaces the delay of that clock and drops the port's other clocks: each
# port must have one.
set ::clock_tree_built 1
foreach sdc_file $::env(BACKEND_SDC_FILES) {
  uplevel #0 [list read_sdc $sdc_file]
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set top_sdc_file $::env(RESULTS_DIR)/5_1_grt_repair.sdc
write_sdc -no_timestamp $top_sdc_file
set top_port_margin 15.0
set top_port_delays {}
set top_sdc [open $top_sdc_file]
foreach line [split [read $top_sdc] "\n"] {
  if { [regexp {^set_input_delay (\S+) (.* -min .*)$} $line -> delay rest] } {
    lappend top_port_delays [list $delay $rest]
  }
}
close $top_sdc
if { [llength $top_port_delays] == 0 } {
  utl::error FLW 961 "No minimum input delay found in $top_sdc_file."
}
set top_port_names [lmap entry $top_port_delays { regexp -inline {\[get_ports .*\]$} [lindex $entry 1] }]
if { [llength [lsort -unique $top_port_names]] != [llength $top_port_names] } {
  utl::error FLW 962 "A port has more than one minimum input delay in $top_sdc_file."
}
foreach entry $top_port_delays {
  lassign $entry delay rest
  eval set_input_delay [expr { $delay - $top_port_margin }] $rest
}
puts [format "Global routing: %d minimum input delays lowered by %.1f ps for the repair" \
  [llength $top_port_delays] $top_port_margin]
report_worst_slack -min -digits 1
repair_timing_helper
foreach entry $top_port_delays {
  lassign $entry delay rest
  regsub { -add_delay} $rest {} rest
  eval set_input_delay $delay $rest
}
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_again.rpt
estimate_parasitics -global_routing
puts "Global routing: setup and hold after the second repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set top_to_ps [expr { [sta::unit_scale time] / 1e-12 }]
set top_port_path [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -sort_by_slack] 0]
puts [format "Global routing: worst hold from an input port %.1f ps, %s to %s" \
  [expr { [get_property $top_port_path slack] * $top_to_ps }] \
  [get_full_name [get_property $top_port_path startpoint]] \
  [get_full_name [get_property $top_port_path endpoint]]]
