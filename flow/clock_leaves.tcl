# Clock leaves: the register leaf nets of a clock tree and their arrivals
# Sourced by the balancing step after the tree (cts_balance.tcl), whose results the memory step reads.

# Find the register leaf nets of every clock, through buffers and clock gates
# A clock gate is any cell that is no buffer or inverter and whose output carries a clock.
proc balance_load_kind { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if { $lib_cell == "" } {
    return sink
  }
  if { [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter] } {
    return tree
  }
  if { [$master isBlock] } {
    return sink
  }
  foreach output [$inst getITerms] {
    if { [$output getIoType] == "OUTPUT" } {
      set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
      if { $pin != "" && [sta::is_clock $pin] } {
        return tree
      }
    }
  }
  return sink
}

proc balance_leaves { root } {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      if { [balance_load_kind $iterm] == "sink" } {
        lappend sinks $iterm
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
    if { [llength $sinks] > 0 } {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# Give the middle of the rising arrivals over a leaf's sinks
proc balance_arrival { sinks } {
  set arrivals {}
  foreach iterm $sinks {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin != "" } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr { ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 }]
}
