# Probe of run trunk-repair-probe (runs/trunk-repair-probe.rst), not part of the flow: reroute the trunk nets
# that the full detailed routing took off M6 and M7, on the routed database
#
# It finds the trunk nets with wire below M6 beyond the rules report's reach of 1.0 um from their pins,
# removes their wires, blocks the layers of TRUNK_REPAIR_BLOCKED_LAYERS along each of them outside its pin
# windows, takes the route guides off every other net so that the router cannot move it (except the signal
# nets with wire within 1.5 um of a stray net's pin, which run 9 let move), and routes the stray nets again
# for TRUNK_REPAIR_ITERATIONS + 1 iterations. It then lifts the blockages, puts the guides back, lists
# every other net whose wire changed and every violation that names no blockage, and measures the trunk
# nets again. This file holds the settings of the probe's last run (run 9); the record gives
# those of each run. None of them gave a clean result.
#
# Run from the repository root:
#   TRUNK_REPAIR_IN=<routed odb> TRUNK_REPAIR_OUT=<odb> TRUNK_REPAIR_BLOCKED_LAYERS="M2 M3 M4 M5" \
#     TRUNK_REPAIR_ITERATIONS=4 REPORTS_DIR=<folder> NUM_CORES=<n> \
#     openroad -no_splash -exit runs/probes/trunk_repair.tcl

read_db $::env(TRUNK_REPAIR_IN)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && [$rule getName] == "clock_trunk" } {
    lappend trunks $net
  }
}
if { [llength $trunks] == 0 } {
  error "Trunk repair: no clock trunk net carries the trunk rule"
}

# The helpers below are those of the second trunk session (flow/route_trunk_strays.tcl).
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

# A net's wire as a sorted list of its metal boxes, to tell whether the session changed it
proc wire_signature { net } {
  return [lsort [wire_boxes $net]]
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
puts [format "Trunk repair: %d of %d trunk nets with %.2f um below M6 beyond pin access before this pass" \
  [llength $strays] [llength $trunks] [expr { double($stray_total) / $dbu }]]
foreach net $strays {
  puts [format "Trunk repair: before: %s %.2f um, %d guides" [$net getName] \
    [expr { double([stray_length $net $reach]) / $dbu }] [llength [$net getGuides]]]
}

if { [llength $strays] > 0 } {
  set stray_names [dict create]
  foreach net $strays {
    dict set stray_names [$net getName] 1
    if { [llength [$net getGuides]] == 0 } {
      error "Trunk repair: [$net getName] has no route guides"
    }
  }

  # Record every other routed net's wire, to compare after the pass
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [dict exists $stray_names [$net getName]] || [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    dict set signatures [$net getName] [wire_signature $net]
  }
  puts "Trunk repair: [dict size $signatures] other routed nets recorded"

  # The supply nets' rails, straps and vias, in the same form
  set supply_boxes [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
              lappend boxes [list [$layer getRoutingLevel] [expr { $x + [$via_box xMin] }] \
                [expr { $y + [$via_box yMin] }] [expr { $x + [$via_box xMax] }] [expr { $y + [$via_box yMax] }]]
            }
          }
        } else {
          lappend boxes [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]]
        }
      }
    }
    dict set supply_boxes [$net getName] $boxes
  }

  # Block the layers along each stray net outside its own pin windows
  # A net's region is its wire as the full routing left it, grown by 2 um: the corridor in which it is routed
  # again. Its windows are its pin boxes grown by 0.9 um, within the rules report's reach of 1.0 um. Every
  # other shape on a blocked layer is kept open by a spacing and a width less 4 nm, so that a hole has no
  # room for a legal wire of the stray net; the router still marks some of those shapes' spacing to the
  # blockages. The memories are kept open by 0.5 um, since their pins and obstructions are not net wires.
  set corridor_grow [expr { round(2.0 * $dbu) }]
  set open_short [expr { round(0.004 * $dbu) }]
  set macro_grow [expr { round(0.5 * $dbu) }]
  set window_along [expr { round(0.9 * $dbu) }]
  set window_across [expr { round(0.9 * $dbu) }]
  proc clamp_rect { die x0 y0 x1 y1 } {
    return [list [expr { max([$die xMin], $x0) }] [expr { max([$die yMin], $y0) }] \
      [expr { min([$die xMax], $x1) }] [expr { min([$die yMax], $y1) }]]
  }
  set corridors {}
  foreach net $strays {
    foreach box [wire_boxes $net] {
      lassign $box level x0 y0 x1 y1
      lappend corridors [odb::newSetFromRect {*}[clamp_rect $die [expr { $x0 - $corridor_grow }] \
        [expr { $y0 - $corridor_grow }] [expr { $x1 + $corridor_grow }] [expr { $y1 + $corridor_grow }]]]
    }
  }
  set region_box [odb::orSets $corridors]
  set region_rects {}
  set region_x0 [$die xMax]
  set region_y0 [$die yMax]
  set region_x1 [$die xMin]
  set region_y1 [$die yMin]
  foreach rect [odb::getRectangles $region_box] {
    lappend region_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set region_x0 [expr { min($region_x0, [$rect xMin]) }]
    set region_y0 [expr { min($region_y0, [$rect yMin]) }]
    set region_x1 [expr { max($region_x1, [$rect xMax]) }]
    set region_y1 [expr { max($region_y1, [$rect yMax]) }]
  }
  puts "Trunk repair: region of [llength $region_rects] rectangles round [llength $strays] nets"
  set blockages {}
  foreach name $::env(TRUNK_REPAIR_BLOCKED_LAYERS) {
    set layer [$tech findLayer $name]
    if { [$layer getDirection] == "HORIZONTAL" } {
      set grow_x $window_along
      set grow_y $window_across
    } else {
      set grow_x $window_across
      set grow_y $window_along
    }
    set windows {}
    foreach net $strays {
      foreach box [pin_boxes $net] {
        lappend windows [odb::newSetFromRect {*}[clamp_rect $die [expr { [$box xMin] - $grow_x }] \
          [expr { [$box yMin] - $grow_y }] [expr { [$box xMax] + $grow_x }] [expr { [$box yMax] + $grow_y }]]]
      }
    }
    set grow [expr { [$layer getSpacing] + [$layer getWidth] - $open_short }]
    set level [$layer getRoutingLevel]
    set open {}
    dict for {other boxes} [dict merge $signatures $supply_boxes] {
      foreach box $boxes {
        lassign $box box_level x0 y0 x1 y1
        if { $box_level != $level || $x1 + $grow <= $region_x0 || $x0 - $grow >= $region_x1 \
          || $y1 + $grow <= $region_y0 || $y0 - $grow >= $region_y1 } {
          continue
        }
        foreach region $region_rects {
          lassign $region rx0 ry0 rx1 ry1
          if { $x1 + $grow > $rx0 && $x0 - $grow < $rx1 && $y1 + $grow > $ry0 && $y0 - $grow < $ry1 } {
            lappend open [odb::newSetFromRect [expr { $x0 - $grow }] [expr { $y0 - $grow }] \
              [expr { $x1 + $grow }] [expr { $y1 + $grow }]]
            break
          }
        }
      }
    }
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] == "BLOCK" } {
        set box [$inst getBBox]
        lappend open [odb::newSetFromRect [expr { [$box xMin] - $macro_grow }] [expr { [$box yMin] - $macro_grow }] \
          [expr { [$box xMax] + $macro_grow }] [expr { [$box yMax] + $macro_grow }]]
      }
    }
    set area [odb::subtractSet $region_box [odb::orSets $windows]]
    if { [llength $open] > 0 } {
      set area [odb::subtractSet $area [odb::orSets $open]]
    }
    puts "Trunk repair: [llength $open] shapes of other nets and memories kept open on $name"
    set count 0
    foreach rect [odb::getRectangles $area] {
      set blockage [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      $blockage setEffectiveWidth [$layer getWidth]
      lappend blockages $blockage
      incr count
    }
    puts "Trunk repair: $count blockages on $name round [llength $strays] nets"
  }

  # Remove the stray nets' wires and route them alone
  # Every other net keeps its wire and loses its route guides for the session, so that track assignment
  # leaves it alone. The router takes the nets that come routed as fixed shapes in its first iteration;
  # the later ones rip up and reroute, within their windows, the nets of the violations that remain.
  foreach net $strays {
    odb::dbWire_destroy [$net getWire]
  }
  # The signal nets with wire within 1.5 um of a stray net's pin keep their guides, so that the router can
  # move them to make room at the pin. Trunk nets never do.
  set free_grow [expr { round(1.5 * $dbu) }]
  set free_boxes {}
  foreach net $strays {
    foreach box [pin_boxes $net] {
      lappend free_boxes [list [expr { [$box xMin] - $free_grow }] [expr { [$box yMin] - $free_grow }] \
        [expr { [$box xMax] + $free_grow }] [expr { [$box yMax] + $free_grow }]]
    }
  }
  set trunk_names [dict create]
  foreach net $trunks {
    dict set trunk_names [$net getName] 1
  }
  set free [dict create]
  dict for {other boxes} $signatures {
    if { [dict exists $trunk_names $other] } {
      continue
    }
    foreach box $boxes {
      lassign $box level x0 y0 x1 y1
      foreach free_box $free_boxes {
        lassign $free_box fx0 fy0 fx1 fy1
        if { $x1 > $fx0 && $x0 < $fx1 && $y1 > $fy0 && $y0 < $fy1 } {
          dict set free $other 1
          break
        }
      }
      if { [dict exists $free $other] } {
        break
      }
    }
  }
  puts "Trunk repair: [dict size $free] signal nets near the stray nets' pins may move"
  set held {}
  foreach net [$block getNets] {
    if { [dict exists $stray_names [$net getName]] || [$net isSpecial] || [dict exists $free [$net getName]] } {
      continue
    }
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
      odb::dbGuide_destroy $guide
    }
    if { [llength $saved] > 0 } {
      lappend held [list $net $saved]
    }
  }
  puts "Trunk repair: route guides held back on [llength $held] nets"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_trunk_repair.rpt -verbose 1 \
    -droute_end_iter $::env(TRUNK_REPAIR_ITERATIONS)
  foreach entry $held {
    lassign $entry net saved
    foreach guide $saved {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
  }
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  puts "Trunk repair: guides restored, blockages lifted"

  # No other net may have changed
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $signatures $name] } {
      continue
    }
    if { [wire_signature $net] != [dict get $signatures $name] } {
      lappend changed $name
    }
  }
  puts "Trunk repair: [llength $changed] other nets changed"
  foreach name $changed {
    puts "Trunk repair: changed: $name"
  }

  # Every violation left must involve a blockage, which is gone now
  set report [open $::env(REPORTS_DIR)/5_route_drc_trunk_repair.rpt r]
  set violations 0
  set real 0
  set type ""
  while { [gets $report line] >= 0 } {
    if { [regexp {^violation type: (.*)$} $line -> type] } {
      incr violations
    } elseif { [regexp {^\s*srcs:} $line] } {
      if { ![string match "*obstruction*" $line] } {
        incr real
        puts "Trunk repair: violation without a blockage: $type $line"
      }
    }
  }
  close $report
  puts "Trunk repair: $violations violations reported, $real of them without a blockage"
}

set after {}
set after_total 0
set unrouted 0
foreach net $trunks {
  if { [$net getWire] == "NULL" } {
    incr unrouted
    continue
  }
  set length [stray_length $net $reach]
  if { $length > 0 } {
    lappend after $net
    incr after_total $length
  }
}
puts [format "Trunk repair: %d of %d trunk nets with %.2f um below M6 beyond pin access after this pass, %d unrouted" \
  [llength $after] [llength $trunks] [expr { double($after_total) / $dbu }] $unrouted]
foreach net $after {
  puts "Trunk repair: still below M6: [$net getName]"
}
write_db $::env(TRUNK_REPAIR_OUT)
puts "Trunk repair: done"
