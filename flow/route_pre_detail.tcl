# Detailed routing settings

source $::env(PROJECT_DIR)/scripts/product_rules.tcl

# Find the clock trunk nets
# A trunk net drives only buffers and inverters of a tree. The search starts at every clock
# source and again behind every clock gate.
proc trunk_cell { inst } {
  set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr { $lib_cell != "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) }]
}
set block [ord::get_db_block]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set trunks {}
set seen [dict create]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  set trunk 1
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set tree_cell [trunk_cell $inst]
    if { !$tree_cell } {
      set trunk 0
    }
    foreach output [$inst getITerms] {
      if { [$output getIoType] != "OUTPUT" || [$output getNet] == "NULL" } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
      if { $tree_cell || ($pin != "" && [sta::is_clock $pin]) } {
        lappend queue [$output getNet]
      }
    }
  }
  if { $trunk } {
    lappend trunks $net
  }
}

# Route the trunks at double spacing on M6 and M7
# The rule keeps the minimum width, because the deck allows no width that is an even multiple of it
# on M6 and M7 (M6.W.3 and M7.W.3).
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Detailed routing: [llength $trunks] clock trunk nets at double spacing"

# Report the layers of the trunk guides
set guide_layers [dict create]
foreach net $trunks {
  foreach guide [$net getGuides] {
    dict incr guide_layers [[$guide getLayer] getName]
  }
}
puts "Detailed routing: trunk guides by layer: $guide_layers"

# Lift the trunk guides to M6 and M7
# The global router leaves trunk segments on M4 and M5 although M6-M7 is the layer range of these
# nets: release-1.1 routed 75 of 969 trunk nets with 1,271.1 um off M6 and M7. Each trunk guide
# on M2 to M5 that is longer than a gcell or touches none of the net's pins moves to M6 where it
# runs across and to M7 where it runs up and down, and each of its ends gets a stack of guides from
# its own layer to M7, so that the net stays connected. Pin access guides stay. A detailed routing
# of release-1.1's global routes with these guides ended with 0 violations and 67 nets, 268.5 um
# off M6 and M7, in short jogs (run closure-03).
set lift_tech [ord::get_db_tech]
set lift_pin_gcell 600
set lift_count 0
foreach net $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set drop {}
  set add {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if { [$layer getName] ni {M2 M3 M4 M5} } {
      continue
    }
    set box [$guide getBox]
    set at_pin 0
    foreach pin $pins {
      if { [$pin xMax] >= [$box xMin] && [$pin xMin] <= [$box xMax]
           && [$pin yMax] >= [$box yMin] && [$pin yMin] <= [$box yMax] } {
        set at_pin 1
        break
      }
    }
    if { $at_pin && max([$box dx], [$box dy]) <= $lift_pin_gcell } {
      continue
    }
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set side [expr { min($x1 - $x0, $y1 - $y0) }]
    if { $x1 - $x0 > $y1 - $y0 } {
      lappend add [list [$lift_tech findLayer M6] $x0 $y0 $x1 $y1]
    } elseif { $y1 - $y0 > $x1 - $x0 } {
      lappend add [list [$lift_tech findLayer M7] $x0 $y0 $x1 $y1]
    }
    for { set level [$layer getRoutingLevel] } { $level <= 7 } { incr level } {
      set stack_layer [$lift_tech findRoutingLayer $level]
      lappend add [list $stack_layer $x0 $y0 [expr { $x0 + $side }] [expr { $y0 + $side }]]
      lappend add [list $stack_layer [expr { $x1 - $side }] [expr { $y1 - $side }] $x1 $y1]
    }
    lappend drop $guide
  }
  foreach guide $drop {
    odb::dbGuide_destroy $guide
    incr lift_count
  }
  foreach entry $add {
    lassign $entry layer x0 y0 x1 y1
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
  }
}
puts "Detailed routing: $lift_count trunk guides lifted to M6 and M7"
