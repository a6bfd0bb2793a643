# Clock trunk routing, third session: the clean trunk wires become FIXED before the full detailed routing
#
# The full detailed routing keeps routed nets only in its first three iterations; its later ones rip up
# trunk nets where they meet violations, and release 1.7 got two back with wire on M5 beyond pin access.
# The router does not rip up a net whose wire is of type FIXED, but its checks also skip any violation
# between two fixed shapes: a fixed trunk wire that breaks a rule against another trunk, a supply strap, a
# blockage or a pin stays so, unseen by the router. So only trunk nets that the trunk check leaves clean are
# fixed (flow/route_trunk_check.tcl): a net named in its report keeps its ROUTED wire, for the full routing
# to repair. After the full routing the same script, with FIX_TYPE=ROUTED, gives every trunk wire its
# ROUTED type back, so that the routed database holds no fixed signal wire and every later check sees the
# trunks as it sees any net.
#
# Each wire is decoded opcode by opcode and encoded again with the new type (flow/trunk_wires.tcl); the
# session fails if any rewritten wire decodes to other opcodes than before, or keeps a path of another
# type.
#
# Inputs: FIX_IN, FIX_OUT (may be the same file), FIX_TYPE (FIXED or ROUTED), and FIX_HOLD_REPORT with
# FIXED: the trunk check's report of the nets to leave ROUTED.

foreach name {FIX_IN FIX_OUT FIX_TYPE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "Trunk fixed: $name is not set"
  }
}
set type $::env(FIX_TYPE)
if { $type ni {FIXED ROUTED} } {
  error "Trunk fixed: FIX_TYPE is $type, not FIXED or ROUTED"
}
source [file join [file dirname [info script]] trunk_wires.tcl]
read_db $::env(FIX_IN)
set block [ord::get_db_block]

# The nets that the trunk check names, without the backslashes that escape their brackets
set held [dict create]
if { $type == "FIXED" } {
  if { ![info exists ::env(FIX_HOLD_REPORT)] || ![file exists $::env(FIX_HOLD_REPORT)] } {
    error "Trunk fixed: no trunk check report (FIX_HOLD_REPORT)"
  }
  set report [open $::env(FIX_HOLD_REPORT) r]
  set header 0
  while { [gets $report line] >= 0 } {
    if { [regexp {^Trunk check: held (\S+)$} $line -> name] } {
      dict set held $name 1
    } elseif { [regexp {^Trunk check: (\d+) of (\d+) trunk nets held} $line] } {
      set header 1
    }
  }
  close $report
  if { !$header } {
    error "Trunk fixed: the trunk check report $::env(FIX_HOLD_REPORT) has no summary line"
  }
}

set trunks [trunk_wire_nets $block]
if { [llength $trunks] == 0 } {
  error "Trunk fixed: no routed net carries the trunk rule"
}
set rewritten 0
set kept 0
set bad 0
foreach net $trunks {
  set name [string map {\\ {}} [$net getName]]
  if { [dict exists $held $name] } {
    incr kept
    dict unset held $name
    continue
  }
  set types [lsort -unique [trunk_wire_types [$net getWire]]]
  if { $types == [list $type] } {
    continue
  }
  set problem [trunk_wire_rewrite $net $type]
  if { $problem != "" } {
    incr bad
    puts "Trunk fixed: [$net getName]: $problem"
  }
  incr rewritten
}
if { [dict size $held] > 0 } {
  incr bad [dict size $held]
  puts "Trunk fixed: held nets that are no routed trunk net: [dict keys $held]"
}
puts "Trunk fixed: $rewritten of [llength $trunks] trunk nets rewritten as $type, $kept left as they were\
  by the trunk check, $bad failed"
if { $bad > 0 || ($type == "FIXED" && $rewritten == 0) } {
  error "Trunk fixed: a rewritten wire differs, a held net is no routed trunk net,\
    or no trunk net was rewritten"
}
write_db $::env(FIX_OUT)
puts "Trunk fixed: done"
