# Clock trunk routing, in a session of its own
#
# The clock trunk nets are routed alone before detailed routing, and detailed routing then takes them as
# routed and routes every other net round them. Below M6 a trunk net may only reach its pins: this session
# blocks M2 to M5 outside a window round each trunk pin while the trunks are routed, and lifts the blockages
# before it writes the database. The detailed router reads the blockages of a block once a session, when it
# is first called, and keeps them for every later call in that session, so the blocked trunk pass needs a
# session apart from the full detailed routing (a trunk pass in the detailed-routing session left the same
# 33 trunk nets off M6 and M7 with and without the blockages, run closure-11).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/scripts/product_rules.tcl

# Find the clock trunk nets
# A trunk net drives only buffers and inverters of a tree. The search starts at every clock
# source and again behind every clock gate. A net with its driver alone has nothing to route, and the
# detailed router stops on its pin (DRT-0222), so it is left out; the side moves of the clock tree can
# leave a tree's root buffer so.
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
  if { $trunk && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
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
puts "Trunk routing: [llength $trunks] clock trunk nets at double spacing"

# Report the layers of the trunk guides
set guide_layers [dict create]
foreach net $trunks {
  foreach guide [$net getGuides] {
    dict incr guide_layers [[$guide getLayer] getName]
  }
}
puts "Trunk routing: trunk guides by layer: $guide_layers"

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
  error "Trunk routing: no global routing cell grid"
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
puts "Trunk routing: [llength $trunks] trunk nets given M6 and M7 over their pins"

# Block M2 to M5 outside a window round each trunk pin
# The rules report allows wires below M6 within 1 um of one of the net's pins. A window is the pin's box grown
# by 0.3 um along the layer's routing direction and 0.5 um across it: two windows on a layer meet along its
# direction only where two pins are less than 0.6 um apart, so the router cannot join two pins on it, and the
# wider reach across gives the via stack up to M6 room beside the power straps and the reserved groups
# (with 0.3 um both ways, 15 spacing violations on M4 and M5 stayed after three passes, run closure-11).
# On each layer the die is cut into bands at the windows' lower and upper edges, and in each band every
# stretch between windows is blocked; bands with the same stretches are joined. Each blockage counts as a wire
# of the minimum width, so that wires in a window keep only the minimum spacing to it.
set window_dbu [$block getDbUnitsPerMicron]
set window_along [expr { round(0.3 * $window_dbu) }]
set window_across [expr { round(0.5 * $window_dbu) }]
set window_die [$block getDieArea]
set window_pins {}
foreach net $trunks {
  foreach iterm [$net getITerms] {
    lappend window_pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend window_pins [$bterm getBBox]
  }
}

proc block_outside_windows { block layer windows die } {
  set blockages {}
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set windows [lsort -integer -index 1 $windows]
  set next 0
  set active {}
  set open_spans {}
  set open_y [$die yMin]
  set count [llength $edges]
  for { set index 0 } { $index < $count - 1 } { incr index } {
    set y0 [lindex $edges $index]
    set y1 [lindex $edges [expr { $index + 1 }]]
    if { $y0 < [$die yMin] || $y1 > [$die yMax] } {
      continue
    }
    while { $next < [llength $windows] && [lindex $windows $next 1] <= $y0 } {
      lappend active [lindex $windows $next]
      incr next
    }
    set kept {}
    foreach window $active {
      if { [lindex $window 3] > $y0 } {
        lappend kept $window
      }
    }
    set active $kept
    set spans {}
    set x [$die xMin]
    foreach window [lsort -integer -index 0 $active] {
      lassign $window wx0 wy0 wx1 wy1
      if { $wx0 > $x } {
        lappend spans [list $x $wx0]
      }
      set x [expr { max($x, $wx1) }]
    }
    if { $x < [$die xMax] } {
      lappend spans [list $x [$die xMax]]
    }
    if { $spans != $open_spans } {
      foreach span $open_spans {
        set blockage [odb::dbObstruction_create $block $layer [lindex $span 0] $open_y [lindex $span 1] $y0]
        $blockage setEffectiveWidth [$layer getWidth]
        lappend blockages $blockage
      }
      set open_spans $spans
      set open_y $y0
    }
  }
  foreach span $open_spans {
    set blockage [odb::dbObstruction_create $block $layer [lindex $span 0] $open_y [lindex $span 1] [$die yMax]]
    $blockage setEffectiveWidth [$layer getWidth]
    lappend blockages $blockage
  }
  return $blockages
}

set window_blockages {}
foreach name {M2 M3 M4 M5} {
  set layer [$trunk_tech findLayer $name]
  if { [$layer getDirection] == "HORIZONTAL" } {
    set grow_x $window_along
    set grow_y $window_across
  } else {
    set grow_x $window_across
    set grow_y $window_along
  }
  set windows {}
  foreach box $window_pins {
    lappend windows [list [expr { max([$window_die xMin], [$box xMin] - $grow_x) }] \
      [expr { max([$window_die yMin], [$box yMin] - $grow_y) }] [expr { min([$window_die xMax], [$box xMax] + $grow_x) }] \
      [expr { min([$window_die yMax], [$box yMax] + $grow_y) }]]
  }
  set layer_blockages [block_outside_windows $block $layer $windows $window_die]
  puts "Trunk routing: [llength $layer_blockages] blockages on $name outside [llength $windows] trunk pin windows"
  lappend window_blockages {*}$layer_blockages
}

# Route the clock trunks alone
# With the whole design in the router at once, the trunks meet tracks already taken over their pins and
# jog on M2 to M5 (runs closure-05 and closure-06). Every other signal net is marked special,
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
puts "Trunk routing: trunk pass over [llength $trunks] nets, [llength $first_skip] nets held back"
# The pass stops after the router's first three iterations. Violations left then are repaired by the full
# detailed routing, which reroutes those nets without the blockages; with 0.3 um windows both ways, the
# fourth iteration ran 20 minutes on one thread and left the same 15 violations (run closure-11).
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trunks.rpt -verbose 1 -no_pin_access -droute_end_iter 2
foreach entry $first_skip {
  lassign $entry net saved
  $net clearSpecial
  foreach guide $saved {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}
foreach blockage $window_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "Trunk routing: blockages lifted"
write_db $::env(TRUNK_DB)
puts "Trunk routing: done"
