# Routed design-rule check: the detailed router's own check of a routed database, in a session of its own
#
# Every net keeps its wire, and every net but one loses its route guides, so that the router has nothing to
# route (it needs one net with guides to start, and takes a routed net as fixed in its first iteration). Its
# one iteration then only checks every shape, with the router's rules, and reports what it finds. The
# router skips violations between two fixed shapes, and holds a net beside a FIXED wire to the LEF's
# spacing only, so every signal wire with a FIXED path is first rewritten as ROUTED, shape for shape
# (flow/trunk_wires.tcl): a net's non-default rule then counts against its neighbours. The database is
# not written back. A session of its own sees the database's obstructions as they are; the router reads
# them once a session.
#
# Run from the repository root:
#   ROUTED_DRC_DB=<routed odb> ROUTED_DRC_REPORT=<report> NUM_CORES=<n> \
#     openroad -no_splash -exit scripts/check_routed_drc.tcl
# Passes only with no violation and no unrouted net of two or more pins.

foreach name {ROUTED_DRC_DB ROUTED_DRC_REPORT NUM_CORES} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "Routed DRC: $name is not set"
  }
}
source [file join [file dirname [info script]] .. flow trunk_wires.tcl]
read_db $::env(ROUTED_DRC_DB)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Every signal wire ROUTED
set rewritten 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  if { "FIXED" ni [trunk_wire_types [$net getWire]] } {
    continue
  }
  set differs [trunk_wire_rewrite $net ROUTED]
  if { $differs != "" } {
    error "Routed DRC: net [$net getName] rewritten as ROUTED: $differs"
  }
  incr rewritten
}
puts "Routed DRC: $rewritten nets with FIXED wire rewritten as ROUTED"

set kept ""
set removed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { $kept == "" && [$net getWire] != "NULL" && [llength [$net getGuides]] > 0 } {
    set kept [$net getName]
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr removed
  }
}
if { $kept == "" } {
  error "Routed DRC: no routed net with route guides"
}
puts "Routed DRC: $removed route guides removed, kept on routed net $kept"
file delete $::env(ROUTED_DRC_REPORT)
detailed_route -output_drc $::env(ROUTED_DRC_REPORT) -verbose 1 -droute_end_iter 0
if { ![file exists $::env(ROUTED_DRC_REPORT)] } {
  error "Routed DRC: the router wrote no report"
}

set report [open $::env(ROUTED_DRC_REPORT) r]
set violations 0
while { [gets $report line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr violations
  }
}
close $report
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
    puts "Routed DRC: unrouted: [$net getName]"
  }
}
puts "Routed DRC: $violations violations, $unrouted unrouted nets with two or more pins"
if { $violations > 0 || $unrouted > 0 } {
  puts "Routed DRC: FAIL"
  exit 1
}
puts "Routed DRC: PASS"
