# The trunk-wire comparison of flow/trunk_wires.tcl on a good and a bad rewrite of one wire
#
# A scratch block gets one net with an M2 wire that holds a patch rectangle, as the detailed router writes
# them. Rewriting it as FIXED must give the same opcodes (trunk_wire_rewrite returns nothing). A second net
# is then written the way that the route stage's first FIXED session did, with the patch's offsets taken
# from the wire's shape at the patch's index, which reads 0 0 0 0: the comparison must find it different.
# Run from the repository root: openroad -no_splash -exit tests/cases/checks/trunk_wire_bad.tcl
# It prints "Trunk wire check: PASS" when the good rewrite passes and the bad one is caught, and exits 1
# otherwise.

source flow/trunk_wires.tcl
set platform [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] scratch]
$block setDieArea [odb::new_Rect 0 0 40000 40000]
set m2 [$tech findLayer M2]

proc patched_wire { block layer name } {
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint 10000 20000
  $encoder addPoint 12000 20000
  $encoder addRect -23 -9 0 9
  $encoder end
  return $net
}

set failed 0
set good [patched_wire $block $m2 good]
set problem [trunk_wire_rewrite $good FIXED]
puts "Trunk wire check: good rewrite: [expr { $problem == "" ? "same opcodes" : $problem }]"
if { $problem != "" } {
  incr failed
}

set bad [patched_wire $block $m2 bad]
set wire [$bad getWire]
set before [trunk_wire_ops $wire]
set ops {}
foreach entry $before {
  if { [lindex $entry 0] == "POINT" } {
    lassign $entry - px py
  }
  if { [lindex $entry 0] == "RECT" } {
    set entry [list RECT [expr { -$px }] [expr { -$py }] [expr { -$px }] [expr { -$py }]]
  }
  lappend ops $entry
}
trunk_wire_encode $bad $ops FIXED
set after [trunk_wire_ops [$bad getWire]]
puts "Trunk wire check: bad rewrite: [expr { $before == $after ? "same opcodes" : "opcodes differ" }]"
puts "  before: [trunk_wire_names $before]"
puts "  after:  [trunk_wire_names $after]"
if { $before == $after } {
  incr failed
}
if { $failed } {
  puts "Trunk wire check: FAIL"
  exit 1
}
puts "Trunk wire check: PASS"
