# Clock trunk routing: the detailed router's check of the trunk wires, before they become FIXED
#
# The router skips violations between two fixed shapes, so a trunk wire that is to be fixed must first be
# seen to break no rule against supply straps, blockages, pins or other trunks. This session reads the trunk
# database, holds every other signal net back (marked special, which the router skips, with its guides
# taken off), takes the guides off every trunk net, and lets the router run its first iteration only, in
# which it takes routed nets without guides as they are and checks every shape. One short net of the held
# ones keeps its guides, since the router needs one net to route; violations against it name a trunk net
# too, which is then only left unfixed. The database is not written. Every trunk net named in a violation
# is listed in the report, and flow/route_trunk_fixed.tcl leaves those ROUTED, for the full routing to
# repair.
#
# Inputs: RESULTS_DIR with 5_1_grt.odb and 5_1_grt.sdc (the trunk database), CHECK_REPORT, NUM_CORES.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set trunks [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] == "clock_trunk" } {
    dict set trunks [string map {\\ {}} [$net getName]] [expr { [$net getWire] != "NULL" }]
  }
}
if { [dict size $trunks] == 0 } {
  error "Trunk check: no net carries the trunk rule"
}

# The access points of every pin are found first, with every net in place, since the router's write-back of
# access points stops with signal 11 in dbITerm::setAccessPoint on the pins of held nets (as in
# flow/route_trunks.tcl)
pin_access -verbose 1

# The net that keeps its guides: the first unrouted two-pin signal net with guides
set kept ""
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [dict exists $trunks [string map {\\ {}} [$net getName]]] } {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    continue
  }
  if { $kept == "" && [$net getWire] == "NULL" && [llength [$net getGuides]] > 0 \
    && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2 } {
    set kept [$net getName]
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  incr held
}
if { $kept == "" } {
  error "Trunk check: no unrouted two-pin net with guides to keep"
}
puts "Trunk check: [dict size $trunks] trunk nets, $held other nets held back, guides kept on $kept"

set drc_report $::env(REPORTS_DIR)/5_route_drc_trunk_check.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter 0
if { ![file exists $drc_report] } {
  error "Trunk check: the router wrote no report"
}

# Every violation names its sources on a line 'srcs: kind:name ...'; names are compared without the
# backslashes that escape their brackets
set input [open $drc_report r]
set violations 0
set sources 0
set named [dict create]
set others 0
while { [gets $input line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr violations
    continue
  }
  if { ![regexp {^\s*srcs:(.*)$} $line -> list] } {
    continue
  }
  incr sources
  set trunk_seen 0
  foreach source [regexp -all -inline {\S+} [string map {\\ {}} $list]] {
    if { [regexp {^net:(.+)$} $source -> name] && [dict exists $trunks $name] } {
      dict set named $name 1
      set trunk_seen 1
    }
  }
  if { !$trunk_seen } {
    incr others
  }
}
close $input
if { $sources != $violations } {
  error "Trunk check: $violations violations but $sources source lines in $drc_report"
}
set unrouted 0
foreach name [dict keys $trunks] {
  if { ![dict get $trunks $name] } {
    incr unrouted
  }
}
set output [open $::env(CHECK_REPORT) w]
set summary "Trunk check: [dict size $named] of [dict size $trunks] trunk nets held for the full routing,\
  named in $violations violations ($others naming no trunk net); $unrouted trunk nets without wires"
puts $output $summary
foreach name [lsort [dict keys $named]] {
  puts $output "Trunk check: held $name"
}
close $output
puts $summary
puts "Trunk check: done"
