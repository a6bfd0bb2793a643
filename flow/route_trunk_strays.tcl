# Clock trunk routing, second session: the trunk nets that left M6 and M7
#
# The first trunk session (flow/route_trunks.tcl) blocks M2 to M5 outside a window round every trunk pin.
# Those windows are the same for every trunk net, while the rules report allows a net's wire below M6 only
# near that net's own pins, so a net can still join two of its pins on M2 to M5 through another trunk net's
# window: after the first session 10 trunk nets kept 10.5 um below M6, most of them two-pin nets from a
# clock gate to the delay buffer one row away, wired on M2 inside the window of the buffer's output pin
# (run closure-11). This session reads the trunk database, finds the trunk nets with wire below M6 beyond
# pin access, removes their wires, blocks M2 to M5 round each of them outside its own pin windows, and
# routes them again alone. The detailed router reads a block's blockages once a session, so this needs a
# session of its own. The blockages are lifted before the database is written back. On the global routes of
# commit 768d5d3 the pass took the stray trunk nets from 10 (10.5 um) to 1 (1.4 um) (run closure-11).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PROJECT_DIR)/scripts/product_rules.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The trunk nets carry the trunk rule of the first session
set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] == "clock_trunk" } {
    lappend trunks $net
  }
}
if { [llength $trunks] == 0 } {
  error "Trunk strays: no clock trunk net carries the trunk rule"
}

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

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

# Wire of a net below M6 that lies beyond the rules report's reach of all of its pins
proc stray_length { net reach } {
  set pins {}
  foreach box [pin_boxes $net] {
    lappend pins [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  set stray 0
  foreach box [wire_boxes $net] {
    lassign $box level x0 y0 x1 y1
    if { $level >= 6 } {
      continue
    }
    set near 0
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      if { $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1 } {
        set near 1
        break
      }
    }
    if { !$near } {
      incr stray [expr { max($x1 - $x0, $y1 - $y0) }]
    }
  }
  return $stray
}

set reach [expr { round(1.0 * $dbu) }]
set strays {}
set stray_total 0
foreach net $trunks {
  set length [stray_length $net $reach]
  if { $length > 0 } {
    lappend strays $net
    incr stray_total $length
  }
}
puts [format "Trunk strays: %d of %d trunk nets with %.1f um below M6 beyond pin access before this pass" \
  [llength $strays] [llength $trunks] [expr { double($stray_total) / $dbu }]]
# With no stray net the database goes back as it came
if { [llength $strays] > 0 } {
  # Block M2 to M5 round each stray net outside its own pin windows
  # A net's region is the box of its pins grown by 1.5 um. Its windows are its pin boxes grown by 0.3 um along
  # the layer's direction and 0.5 um across, as in the first session. The blockage on a layer is the union of
  # the regions less the windows of every stray net, so that no stray net loses a window to another's region,
  # and less the wires of the other trunk nets grown by twice the layer's spacing, so that the wires that stay
  # are not covered. The router still marks spacing and end-of-line violations between blockages and wires
  # near them; those markers go with the blockages (run closure-11).
  set region_grow [expr { round(1.5 * $dbu) }]
  set window_along [expr { round(0.3 * $dbu) }]
  set window_across [expr { round(0.5 * $dbu) }]
  set stray_names [dict create]
  foreach net $strays {
    dict set stray_names [$net getName] 1
  }
  proc clamp_rect { die x0 y0 x1 y1 } {
    return [list [expr { max([$die xMin], $x0) }] [expr { max([$die yMin], $y0) }] \
      [expr { min([$die xMax], $x1) }] [expr { min([$die yMax], $y1) }]]
  }
  set blockages {}
  foreach name {M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set grow_x $window_along
      set grow_y $window_across
    } else {
      set grow_x $window_across
      set grow_y $window_along
    }
    set regions {}
    set windows {}
    foreach net $strays {
      set boxes [pin_boxes $net]
      set x0 [$die xMax]
      set y0 [$die yMax]
      set x1 [$die xMin]
      set y1 [$die yMin]
      foreach box $boxes {
        set x0 [expr { min($x0, [$box xMin]) }]
        set y0 [expr { min($y0, [$box yMin]) }]
        set x1 [expr { max($x1, [$box xMax]) }]
        set y1 [expr { max($y1, [$box yMax]) }]
        lappend windows [odb::newSetFromRect {*}[clamp_rect $die [expr { [$box xMin] - $grow_x }] \
          [expr { [$box yMin] - $grow_y }] [expr { [$box xMax] + $grow_x }] [expr { [$box yMax] + $grow_y }]]]
      }
      lappend regions [odb::newSetFromRect {*}[clamp_rect $die [expr { $x0 - $region_grow }] \
        [expr { $y0 - $region_grow }] [expr { $x1 + $region_grow }] [expr { $y1 + $region_grow }]]]
    }
    set keep {}
    set spacing [expr { 2 * [$layer getSpacing] }]
    foreach net $trunks {
      if { [dict exists $stray_names [$net getName]] || [$net getWire] == "NULL" } {
        continue
      }
      foreach box [wire_boxes $net] {
        lassign $box level x0 y0 x1 y1
        if { $level == [$layer getRoutingLevel] } {
          lappend keep [odb::newSetFromRect [expr { $x0 - $spacing }] [expr { $y0 - $spacing }] \
            [expr { $x1 + $spacing }] [expr { $y1 + $spacing }]]
        }
      }
    }
    set area [odb::orSets $regions]
    set area [odb::subtractSet $area [odb::orSets $windows]]
    if { [llength $keep] > 0 } {
      set area [odb::subtractSet $area [odb::orSets $keep]]
    }
    set count 0
    foreach rect [odb::getRectangles $area] {
      set blockage [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      $blockage setEffectiveWidth [$layer getWidth]
      lappend blockages $blockage
      incr count
    }
    puts "Trunk strays: $count blockages on $name round [llength $strays] nets"
  }

  # Remove the stray nets' wires and route them alone
  # Access points are found first with every net in place, as in the first session. Every net that is not a
  # trunk net is held back; the trunk nets that stay keep their wires.
  foreach net $strays {
    odb::dbWire_destroy [$net getWire]
  }
  pin_access -verbose 1
  set held {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$rule getName] == "clock_trunk" } {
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
    lappend held [list $net $saved]
  }
  puts "Trunk strays: second pass over [llength $strays] nets, [llength $held] nets held back"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trunk_strays.rpt -verbose 1 -no_pin_access \
    -droute_end_iter 2
  foreach entry $held {
    lassign $entry net saved
    $net clearSpecial
    foreach guide $saved {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "Trunk strays: blockages lifted"
}

set after {}
set after_total 0
foreach net $trunks {
  set length [stray_length $net $reach]
  if { $length > 0 } {
    lappend after $net
    incr after_total $length
  }
}
puts [format "Trunk strays: %d of %d trunk nets with %.1f um below M6 beyond pin access after this pass" \
  [llength $after] [llength $trunks] [expr { double($after_total) / $dbu }]]
foreach net [lrange $after 0 19] {
  puts "Trunk strays: still below M6: [$net getName]"
}
write_db $::env(TRUNK_DB)
puts "Trunk strays: done"
