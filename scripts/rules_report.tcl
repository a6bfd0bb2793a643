# Product rules report

# Load the database, and for the whole report its constraints and the Liberty of every corner
set database $::env(RULES_DB)
set groups_only [expr { [info exists ::env(RULES_GROUPS_ONLY)] && $::env(RULES_GROUPS_ONLY) ni {"" 0} }]
if { $groups_only } {
  read_db $database
  puts "Rules report: $database, reserved groups only"
} else {
  set constraints [file rootname $database].sdc
  if { [info exists ::env(RULES_SDC)] } {
    set constraints $::env(RULES_SDC)
  }
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  read_sdc $constraints
  puts "Rules report: $database with $constraints"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rules_file [open $::env(RULES_REPORT) w]
set failures {}

proc fail { message } {
  upvar #0 failures failures rules_file rules_file
  lappend failures $message
  puts $rules_file "FAIL $message"
  puts "Rules report: FAIL $message"
}

proc note { message } {
  upvar #0 rules_file rules_file
  puts $rules_file $message
  puts "Rules report: $message"
}

# Collect the reserved groups of the database
# The rules script shares this level, so names here keep clear of its own.
set reserved_groups {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if { $layer in {M6 M7} } {
    lappend reserved_groups [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $reserved_groups] == 0 } {
  fail "the database holds no reserved M6 or M7 group"
}

# Build the expected groups from the rule and the track grids
# The rule is written out here rather than taken from the rules script, so that a wrong figure there
# shows as a difference. Ten tracks of every fifty are reserved, counted from the grid's first track
# with each group in the middle of its fifty, across the whole die and as wide as the wires on them.
set rule_group_tracks 10
set rule_period_tracks [expr { $rule_group_tracks * 100 / 20 }]
set rule_first_track [expr { ($rule_period_tracks - $rule_group_tracks) / 2 }]
set die_area [$block getDieArea]
set expected_groups {}
set group_names [dict create]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $grid == "NULL" } {
    fail "no $layer_name track grid in the database"
    continue
  }
  set horizontal [expr { [$layer getDirection] == "HORIZONTAL" }]
  set tracks [lsort -integer -unique [expr { $horizontal ? [$grid getGridY] : [$grid getGridX] }]]
  set half_width [expr { [$layer getWidth] / 2 }]
  set count 0
  set first $rule_first_track
  while { $first + $rule_group_tracks <= [llength $tracks] } {
    set last [expr { $first + $rule_group_tracks - 1 }]
    set low [expr { [lindex $tracks $first] - $half_width }]
    set high [expr { [lindex $tracks $last] + $half_width }]
    if { $horizontal } {
      set group [list $layer_name [$die_area xMin] $low [$die_area xMax] $high]
    } else {
      set group [list $layer_name $low [$die_area yMin] $high [$die_area yMax]]
    }
    incr count
    lappend expected_groups $group
    dict set group_names $group "$layer_name group $count at tracks $first to $last"
    incr first $rule_period_tracks
  }
  note [format "reserved %s by the rule: %d groups of %d out of %d tracks (%.2f%%), from track %d every %d" \
    $layer_name $count $rule_group_tracks [llength $tracks] \
    [expr { [llength $tracks] ? 100.0 * $count * $rule_group_tracks / [llength $tracks] : 0 }] \
    $rule_first_track $rule_period_tracks]
  if { $count == 0 } {
    fail "the rule gives no $layer_name group on [llength $tracks] tracks"
  }
}

# Compare the database's groups with the expected ones box by box
# A missing and an extra box that overlap on the same layer are one moved group.
set unmatched [dict create]
foreach group $reserved_groups {
  dict incr unmatched $group
}
set missing {}
foreach group $expected_groups {
  if { [dict exists $unmatched $group] } {
    dict incr unmatched $group -1
    if { [dict get $unmatched $group] == 0 } {
      dict unset unmatched $group
    }
  } else {
    lappend missing $group
  }
}
set extra {}
dict for {group count} $unmatched {
  lappend extra {*}[lrepeat $count $group]
}
set differences {}
set moved 0
foreach group $missing {
  lassign $group layer x0 y0 x1 y1
  set found ""
  foreach box $extra {
    lassign $box box_layer bx0 by0 bx1 by1
    if { $box_layer == $layer && $bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1 } {
      set found $box
      break
    }
  }
  if { $found != "" } {
    incr moved
    set extra [lreplace $extra [lsearch -exact $extra $found] [lsearch -exact $extra $found]]
    lappend differences "moved: [dict get $group_names $group], expected [lrange $group 1 end],\
 found [lrange $found 1 end]"
  } else {
    lappend differences "missing: [dict get $group_names $group], expected [lrange $group 1 end]"
  }
}
foreach box $extra {
  lappend differences "extra: [lindex $box 0] box [lrange $box 1 end]"
}
set matched [expr { [llength $expected_groups] - [llength $missing] }]
note "reserved groups: [llength $reserved_groups] in the database, [llength $expected_groups] by the rule,\
 $matched matching"
foreach difference [lrange $differences 0 9] {
  note "reserved group $difference"
}
set groups_match [expr { [llength $differences] == 0 && [llength $expected_groups] > 0 }]
if { [llength $differences] > 0 } {
  fail "[llength $differences] reserved groups differ from the rule: $moved moved,\
 [expr { [llength $missing] - $moved }] missing, [llength $extra] extra"
}

# Stop after the group comparison when asked
# The comparison needs only the track grids and the obstructions, so it runs on any stage's database.
if { $groups_only } {
  note "other rules: not checked, reserved groups only"
  close $rules_file
  if { [llength $failures] > 0 } {
    puts "Rules report: FAILED, [llength $failures] failures in the group comparison"
    exit 1
  }
  puts "Rules report: group comparison pass, the other rules not checked"
  exit 0
}

# Take the padded masters from the rules script
# The script creates the reserved groups where the database holds none, so it runs only on a
# database that holds some, and any change it makes to them fails.
set padded {}
if { [llength $reserved_groups] > 0 } {
  source $::env(PROJECT_DIR)/scripts/product_rules.tcl
  set groups_after 0
  foreach obstruction [$block getObstructions] {
    if { [[[$obstruction getBBox] getTechLayer] getName] in {M6 M7} } {
      incr groups_after
    }
  }
  if { $groups_after != [llength $reserved_groups] } {
    fail "the rules script changed the reserved groups from [llength $reserved_groups] to $groups_after"
    set groups_match 0
  }
} else {
  fail "padding not checked, since the rules script would create the missing groups"
}

# Give the metal boxes of a via on each of its layers
proc via_boxes { via x y } {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if { $layer != "NULL" && [$layer getType] == "ROUTING" } {
      lappend boxes [list [$layer getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

# Give every metal box of a net's routing, as layer and corners
proc net_boxes { net } {
  set boxes {}
  set wire [$net getWire]
  if { $wire != "NULL" } {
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
          lappend boxes {*}[via_boxes $via $x $y]
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend boxes {*}[via_boxes $via $x $y]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Check that no wire, via or pin enters a reserved group, and no signal reaches M8 or M9
# A box counts when it overlaps a group by some area. Groups span the die, so a box is
# compared on the layer's cross axis only. The database's groups stand only once they match the rule.
set spans [dict create M6 {} M7 {}]
foreach group [expr { $groups_match ? $reserved_groups : {} }] {
  lassign $group layer x0 y0 x1 y1
  if { [[$tech findLayer $layer] getDirection] == "HORIZONTAL" } {
    dict lappend spans $layer [list $y0 $y1]
  } else {
    dict lappend spans $layer [list $x0 $x1]
  }
}
proc in_group { layer x0 y0 x1 y1 } {
  upvar #0 spans spans tech tech
  if { ![dict exists $spans $layer] } {
    return 0
  }
  if { [[$tech findLayer $layer] getDirection] == "HORIZONTAL" } {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  foreach span [dict get $spans $layer] {
    if { $high > [lindex $span 0] && $low < [lindex $span 1] } {
      return 1
    }
  }
  return 0
}
set intrusions 0
set checked_boxes 0
set high_signals 0
foreach net [$block getNets] {
  set signal [expr { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} }]
  foreach box [net_boxes $net] {
    incr checked_boxes
    if { $signal && [lindex $box 0] in {M8 M9} } {
      incr high_signals
      if { $high_signals <= 20 } {
        note "signal wire on [lindex $box 0]: [$net getName]"
      }
    }
    if { [in_group {*}$box] } {
      incr intrusions
      if { $intrusions <= 20 } {
        note "in a reserved group: [$net getName] [lindex $box 0] [lrange $box 1 end]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked_boxes
      if { [in_group [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
        incr intrusions
        note "pin in a reserved group: [$bterm getName]"
      }
    }
  }
}
if { !$groups_match } {
  fail "reserved tracks not checked, since the database's groups do not match the rule"
} else {
  note "reserved tracks: $intrusions of $checked_boxes boxes in a group"
}
if { $intrusions > 0 } {
  fail "$intrusions wires, vias or pins in reserved M6 or M7 groups"
}
note "signal layers: $high_signals signal boxes on M8 or M9"
if { $high_signals > 0 } {
  fail "$high_signals signal wires or vias on M8 or M9"
}

# Check one free site beside every padded cell
# Filler cells may stand in the padding. Anything else, taps included, may not.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_masters [dict create]
foreach name $padded {
  dict set padded_masters $name 1
}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_SPACER" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded_masters [$master getName]] \
    [$inst getName]]
}
set padded_count 0
set crowded 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $cells $index] x0 x1 is_padded name
    if { !$is_padded } {
      continue
    }
    incr padded_count
    set left_gap [expr { $index > 0 ? $x0 - [lindex $cells [expr { $index - 1 }] 1] : $site_width }]
    set right_gap [expr { $index < $count - 1 ? [lindex $cells [expr { $index + 1 }] 0] - $x1 : $site_width }]
    if { $left_gap < $site_width || $right_gap < $site_width } {
      incr crowded
      if { $crowded <= 20 } {
        note "padding short: $name, [expr { double($left_gap) / $site_width }] sites left,\
 [expr { double($right_gap) / $site_width }] right"
      }
    }
  }
}
note "padding: $crowded of $padded_count cells of [llength $padded] padded masters without a free site each side"
if { $padded_count == 0 } {
  fail "no instance of a padded master"
}
if { $crowded > 0 } {
  fail "$crowded padded cells without a free site each side"
}

# Classify a cell of the clock network
# Buffers and inverters come from the Liberty. A clock gate is any other cell whose output
# carries a clock in the timer.
proc clock_cell_kind { inst } {
  set name [[$inst getMaster] getName]
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if { $lib_cell != "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
    return buffer
  }
  if { [[$inst getMaster] isBlock] } {
    return sink
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin != "" && [sta::is_clock $pin] } {
        return gate
      }
    }
  }
  return sink
}

# Collect the trunk nets of every clock
# A trunk net drives only buffers and inverters of the tree. Nets that reach a register, a
# memory or a clock gate are leaf nets, and a clock gate's output starts a new branch. A net with
# its driver alone has no route and is named apart.
set trunks {}
set leaves 0
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend queue [[$block findBTerm [get_full_name $source]] getNet]
  }
}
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
    set kind [clock_cell_kind $inst]
    if { $kind == "sink" } {
      set trunk 0
      continue
    }
    if { $kind == "gate" } {
      set trunk 0
    }
    foreach output [$inst getITerms] {
      if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
        lappend queue [$output getNet]
      }
    }
  }
  if { $trunk && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    note "clock net with its driver alone, nothing to route: [$net getName]"
  } elseif { $trunk } {
    lappend trunks $net
  } else {
    incr leaves
  }
}

# Check the layers of every trunk net
# Wires below M6 are allowed only as pin access, within a reach of one of the net's pins.
set reach [expr { round(1.0 * $dbu) }]
set stray_nets 0
set unrouted 0
set stray_length 0
set trunk_length 0
foreach net $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
      [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  }
  if { [$net getWire] == "NULL" } {
    incr unrouted
    continue
  }
  set stray 0
  foreach box [net_boxes $net] {
    lassign $box layer x0 y0 x1 y1
    set length [expr { max($x1 - $x0, $y1 - $y0) }]
    if { $layer in {M6 M7} } {
      incr trunk_length $length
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
      incr stray
      incr stray_length $length
      if { $stray_nets < 20 && $stray == 1 } {
        note "trunk wire off M6 and M7: [$net getName] $layer [format %.2f [expr { double($length) / $dbu }]] um"
      }
    }
  }
  if { $stray > 0 } {
    incr stray_nets
  }
}
note [format "clock trunks: %d nets, %.1f um on M6 and M7, %d nets with %.1f um elsewhere; %d leaf nets" \
  [llength $trunks] [expr { double($trunk_length) / $dbu }] $stray_nets [expr { double($stray_length) / $dbu }] \
  $leaves]
if { [llength $trunks] == 0 } {
  fail "no clock trunk net found"
}
if { $unrouted > 0 } {
  fail "$unrouted clock trunk nets are not routed"
}
if { $stray_nets > 0 } {
  fail "$stray_nets clock trunk nets route off M6 and M7 beyond pin access"
}

# Give the verdict
close $rules_file
if { [llength $failures] > 0 } {
  puts "Rules report: FAILED, [llength $failures] failures"
  exit 1
}
puts "Rules report: pass"
