# Clock trunk routing, third session: the trunk wires become FIXED before the full detailed routing
#
# The full detailed routing keeps routed nets only in its first three iterations; its later ones rip up
# trunk nets where they meet violations, and release 1.7 got two back with wire on M5 beyond pin access.
# The router does not rip up a net whose wire is of type FIXED, so this session rewrites the wire of every
# trunk net with FIXED paths, shape for shape: each wire is decoded opcode by opcode and encoded again, the
# trunk rule kept on each path and each patch rectangle taken from the wire's shape. The metal boxes of
# every trunk net are compared before and after, and any difference fails the session. On the trunk
# database of release 1.7 the full routing then left no trunk net off M6 and M7 and no violation (run
# trunk-repair-probe).
#
# Inputs: FIX_IN, FIX_OUT (may be the same file).

read_db $::env(FIX_IN)
set block [ord::get_db_block]

# Metal boxes of a net's wire, as routing level and corners, with each via given on its metal layers
proc wire_boxes { net } {
  set boxes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
            lappend boxes [list [$layer getRoutingLevel] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
              [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
          }
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc rewrite_wire { net type } {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  # Decode into a list first; a rule opcode gives the rule of the path before it, and a patch rectangle is
  # taken from the wire's shape at its index, relative to the last point
  set ops {}
  while { 1 } {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list PATH [$decoder getLayer] NULL] }
      1 { lappend ops [list JUNCTION [$decoder getJunctionValue] NULL] }
      2 { lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer] NULL] }
      3 { lappend ops [list VWIRE [$decoder getJunctionValue] [$decoder getLayer] NULL] }
      4 { set p [$decoder getPoint]; lassign $p px py; lappend ops [list POINT {*}$p] }
      5 { set p [$decoder getPoint_ext]; lassign $p px py; lappend ops [list POINT_EXT {*}$p] }
      6 { lappend ops [list VIA [$decoder getVia]] }
      7 { lappend ops [list TECH_VIA [$decoder getTechVia]] }
      8 { set shape [$wire getShape [$decoder getJunctionId]]
          lappend ops [list RECT [expr {[$shape xMin] - $px}] [expr {[$shape yMin] - $py}] [expr {[$shape xMax] - $px}] [expr {[$shape yMax] - $py}]] }
      9 { lappend ops [list ITERM [$decoder getITerm]] }
      10 { lappend ops [list BTERM [$decoder getBTerm]] }
      11 { set last [lindex $ops end]; lset last end [$decoder getRule]; lset ops end $last }
      12 { break }
      default { error "opcode $op" }
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach entry $ops {
    set rest [lassign $entry kind]
    switch -- $kind {
      PATH { lassign $rest layer rule
        if { $rule == "NULL" } { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule } }
      JUNCTION { lassign $rest junction rule
        if { $rule == "NULL" } { $encoder newPath $junction $type } else { $encoder newPath $junction $type $rule } }
      SHORT { lassign $rest junction layer rule
        if { $rule == "NULL" } { $encoder newPathShort $junction $layer $type } else { $encoder newPathShort $junction $layer $type $rule } }
      VWIRE { lassign $rest junction layer rule
        if { $rule == "NULL" } { $encoder newPathVirtualWire $junction $layer $type } else { $encoder newPathVirtualWire $junction $layer $type $rule } }
      POINT { $encoder addPoint {*}$rest }
      POINT_EXT { $encoder addPoint {*}$rest }
      VIA { $encoder addVia {*}$rest }
      TECH_VIA { $encoder addTechVia {*}$rest }
      RECT { $encoder addRect {*}$rest }
      ITERM { $encoder addITerm {*}$rest }
      BTERM { $encoder addBTerm {*}$rest }
    }
  }
  $encoder end
  return [llength $ops]
}

set n 0
set bad 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule == "NULL" || [$rule getName] != "clock_trunk" || [$net getWire] == "NULL" } { continue }
  set before [lsort [wire_boxes $net]]
  rewrite_wire $net FIXED
  set after [lsort [wire_boxes $net]]
  if { $before != $after } {
    incr bad
    puts "Trunk fixed: differs: [$net getName]"
  }
  incr n
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  if { [$decoder getWireType] != "FIXED" } {
    incr bad
    puts "Trunk fixed: not FIXED: [$net getName]"
  }
}
puts "Trunk fixed: $n trunk nets rewritten with FIXED wires, $bad differ"
if { $n == 0 || $bad > 0 } {
  error "Trunk fixed: no trunk net rewritten, or a rewritten wire differs"
}
write_db $::env(FIX_OUT)
puts "Trunk fixed: done"
