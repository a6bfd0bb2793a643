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

# Give each trunk net M6 and M7 over its pins, and the lower layers only at the pins
# The global router leaves trunk segments on M4 and M5 although M6-M7 is the layer range of these nets,
# and one global routing cell (0.57 um) is narrower than a reserved group (0.608 um in every 3.2 um), so
# a trunk guide can lie wholly in a group where no track is free: release-1.4 routed 65 of 943 trunk
# nets with 285.1 um off M6 and M7, most of it beside guides in the groups (run closure-05). Each trunk
# net keeps guides on M1 to M5 over its pins only, and gets one guide on each of M6 and M7 over the box
# of its pins grown by two global routing cells, clamped to the die.
set trunk_tech [ord::get_db_tech]
set trunk_xs [[$block getGCellGrid] getGridX]
if { [llength $trunk_xs] < 2 } {
  error "Detailed routing: no global routing cell grid"
}
set trunk_margin [expr { 2 * ([lindex $trunk_xs 1] - [lindex $trunk_xs 0]) }]
set trunk_die [$block getDieArea]
foreach net $trunks {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set x0 [$trunk_die xMax]
  set y0 [$trunk_die yMax]
  set x1 [$trunk_die xMin]
  set y1 [$trunk_die yMin]
  foreach pin $pins {
    set x0 [expr { min($x0, [$pin xMin]) }]
    set y0 [expr { min($y0, [$pin yMin]) }]
    set x1 [expr { max($x1, [$pin xMax]) }]
    set y1 [expr { max($y1, [$pin yMax]) }]
    for { set level 1 } { $level <= 5 } { incr level } {
      set layer [$trunk_tech findRoutingLayer $level]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] 0
    }
  }
  set box [odb::new_Rect [expr { max([$trunk_die xMin], $x0 - $trunk_margin) }] \
    [expr { max([$trunk_die yMin], $y0 - $trunk_margin) }] [expr { min([$trunk_die xMax], $x1 + $trunk_margin) }] \
    [expr { min([$trunk_die yMax], $y1 + $trunk_margin) }]]
  foreach name {M6 M7} {
    set layer [$trunk_tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $box 0
  }
}
puts "Detailed routing: [llength $trunks] trunk nets given M6 and M7 over their pins"

# Route the clock trunks first
# With the whole design in the router at once, the trunks meet tracks already taken over their pins and
# jog on M2 to M5. The trunk nets are routed alone first, and the full detailed routing then takes them
# as routed and routes the rest round them. For the first pass every other signal net is marked special,
# which the router skips, and its guides are held aside; both are put back after it. The access points of
# every pin are found first, with every net in place, since the router's write-back of access points
# stopped with signal 11 in dbITerm::setAccessPoint on the pins of the held nets (run closure-06).
pin_access -verbose 1
set first_skip {}
set first_trunks [dict create]
foreach net $trunks {
  dict set first_trunks [$net getName] 1
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [dict exists $first_trunks [$net getName]] } {
    continue
  }
  set saved {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
  $net setSpecial
  lappend first_skip [list $net $saved]
}
puts "Detailed routing: trunk pass over [llength $trunks] nets, [llength $first_skip] nets held back"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trunks.rpt -verbose 1 -no_pin_access
foreach entry $first_skip {
  lassign $entry net saved
  $net clearSpecial
  foreach guide $saved {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
puts "Detailed routing: trunk pass done"
