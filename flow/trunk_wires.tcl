# Clock trunk wires: decoding, comparing and rewriting a net's wire with another wire type
#
# A wire is read opcode by opcode into a list that holds everything but the wire type: layers, rules,
# points with their extensions, vias, junctions, pins and each patch rectangle. A patch rectangle is stored
# in the wire's data as four offsets from the last point, at the rectangle's index and the three after it;
# the wire's shape at that index is no rectangle (it reads 0 0 0 0), so the offsets are read from the data.
# Two wires are the same, shape for shape, when their lists are equal. Sourced by flow/route_trunk_fixed.tcl
# and by tests/cases/checks/trunk_wire_bad.tcl.

# The trunk nets: every net with the trunk rule and a wire
proc trunk_wire_nets { block } {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule == "NULL" || [$rule getName] != "clock_trunk" || [$net getWire] == "NULL" } {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# The opcodes of a wire without its type, as a list of entries; a rule opcode is folded into the path
# entry before it
proc trunk_wire_ops { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while { 1 } {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list PATH [$decoder getLayer] NULL] }
      1 { lappend ops [list JUNCTION [$decoder getJunctionValue] NULL] }
      2 { lappend ops [list SHORT [$decoder getJunctionValue] [$decoder getLayer] NULL] }
      3 { lappend ops [list VWIRE [$decoder getJunctionValue] [$decoder getLayer] NULL] }
      4 { lappend ops [list POINT {*}[$decoder getPoint]] }
      5 { lappend ops [list POINT {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list VIA [$decoder getVia]] }
      7 { lappend ops [list TECH_VIA [$decoder getTechVia]] }
      8 {
        set index [$decoder getJunctionId]
        lappend ops [list RECT [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
          [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]]
      }
      9 { lappend ops [list ITERM [$decoder getITerm]] }
      10 { lappend ops [list BTERM [$decoder getBTerm]] }
      11 {
        set last [lindex $ops end]
        if { [lindex $last 0] ni {PATH JUNCTION SHORT VWIRE} } {
          error "Trunk wires: a rule opcode after [lindex $last 0]"
        }
        lset last end [$decoder getRule]
        lset ops end $last
      }
      12 { break }
      default { error "Trunk wires: opcode $op" }
    }
  }
  return $ops
}

# The wire types of a wire's paths, in order
proc trunk_wire_types { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set types {}
  while { 1 } {
    set op [$decoder next]
    if { $op == 12 } {
      break
    }
    if { $op in {0 1 2 3} } {
      lappend types [$decoder getWireType]
    }
  }
  return $types
}

# Encode a list of opcodes as a net's wire, with every path of the given type
proc trunk_wire_encode { net ops type } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach entry $ops {
    set rest [lassign $entry kind]
    switch -- $kind {
      PATH {
        lassign $rest layer rule
        if { $rule == "NULL" } { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
      }
      JUNCTION {
        lassign $rest junction rule
        if { $rule == "NULL" } {
          $encoder newPath $junction $type
        } else {
          $encoder newPath $junction $type $rule
        }
      }
      SHORT {
        lassign $rest junction layer rule
        if { $rule == "NULL" } {
          $encoder newPathShort $junction $layer $type
        } else {
          $encoder newPathShort $junction $layer $type $rule
        }
      }
      VWIRE {
        lassign $rest junction layer rule
        if { $rule == "NULL" } {
          $encoder newPathVirtualWire $junction $layer $type
        } else {
          $encoder newPathVirtualWire $junction $layer $type $rule
        }
      }
      POINT { $encoder addPoint {*}$rest }
      VIA { $encoder addVia {*}$rest }
      TECH_VIA { $encoder addTechVia {*}$rest }
      RECT { $encoder addRect {*}$rest }
      ITERM { $encoder addITerm {*}$rest }
      BTERM { $encoder addBTerm {*}$rest }
      default { error "Trunk wires: entry $kind" }
    }
  }
  $encoder end
}

# Rewrite a net's wire with every path of the given type; returns an empty string, or what differs
proc trunk_wire_rewrite { net type } {
  set wire [$net getWire]
  set before [trunk_wire_ops $wire]
  trunk_wire_encode $net $before $type
  set after [trunk_wire_ops [$net getWire]]
  if { $before != $after } {
    return "opcodes differ"
  }
  foreach path_type [trunk_wire_types [$net getWire]] {
    if { $path_type != $type } {
      return "a path is $path_type"
    }
  }
  return ""
}

# The opcode list with names in place of database objects, to compare wires across databases
proc trunk_wire_names { ops } {
  set named {}
  foreach entry $ops {
    set rest [lassign $entry kind]
    switch -- $kind {
      PATH - JUNCTION - SHORT - VWIRE {
        set out [list $kind]
        foreach item $rest {
          if { [string match "*_p_odb__dbTechLayerRule" $item] } {
            lappend out [[$item getNonDefaultRule] getName]:[[$item getLayer] getName]
          } elseif { [string match "*_p_odb__dbTechLayer" $item] } {
            lappend out [$item getName]
          } else {
            lappend out $item
          }
        }
        lappend named $out
      }
      VIA - TECH_VIA { lappend named [list $kind [[lindex $rest 0] getName]] }
      ITERM {
        set iterm [lindex $rest 0]
        lappend named [list ITERM [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      BTERM { lappend named [list BTERM [[lindex $rest 0] getName]] }
      default { lappend named $entry }
    }
  }
  return $named
}
