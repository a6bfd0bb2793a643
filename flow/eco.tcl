# Threshold voltage ECO on the routed database
#
# The last setup and hold misses are repaired by swapping cells between the SLVT, LVT and RVT copies of
# their master. The three copies share outline, pins and blockages and differ only in the implant layers,
# so no wire is touched and the routing stays as detailed routing left it (run eco-01 found that routing
# the changed nets of a buffering ECO again cost more slack than it repaired).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_skew.odb 5_route.sdc
set ::eco_block [ord::get_db_block]

# Read the routed parasitics into every corner
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF. It comes from a session
# of its own (eco_extract.tcl).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}

# Read the constraints again on the routed tree
# The port budgets count from the mean clock arrival at the registers, as sign-off counts them, and the
# reference register that the tree stage picked is not the routed tree's.
set ::clock_tree_built 1
foreach sdc_file $::env(BACKEND_SDC_FILES) {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# Targets (ps)
set setup_target 2.0
set hold_target 2.0
set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) end]
set to_ps [expr { [sta::unit_scale time] / 1e-12 }]

# Report the worst slack and the failing endpoints of each corner
# Each search frees the paths of the one before, so a path is read before the next search.
proc eco_report { label } {
  foreach corner $::env(CORNERS) {
    foreach {check delay} {setup max hold min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
      set failing [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      puts [format "ECO: %s %s %s %.1f ps, %d failing" $label $corner $check \
        [expr { $worst * $::to_ps }] $failing]
    }
  }
}

# Return the master of another threshold voltage, or an empty string
proc vt_master { inst vt } {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$vt" other] || $other == $name } {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  return [expr { $master == "NULL" ? "" : $master }]
}

proc vt_of { inst } {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt
  return [expr { [info exists vt] ? $vt : "" }]
}

# Return the standard cells of a path's data part, from its launch to ahead of its capture register
proc data_cells { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set launched 0
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if { $name == $start } {
      set launched 1
    }
    if { !$launched || $name == $end || [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lappend cells $inst
  }
  return [lsort -unique $cells]
}

# Return the data cells of each failing path of one check at one corner, one path an endpoint
# The paths are read at once, since a search or a netlist change frees them.
proc failing_paths { delay corner target } {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
    -slack_max [expr { $target / $::to_ps }] -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend found [data_cells $path_end]
  }
  return $found
}

# Swap one cell, keeping its first master for the record
array set ::eco_first {}
proc swap_vt { inst vt } {
  set master [vt_master $inst $vt]
  if { $master == "" } {
    return 0
  }
  set name [$inst getName]
  if { ![info exists ::eco_first($name)] } {
    set ::eco_first($name) [[$inst getMaster] getName]
  }
  replace_cell $name [$master getName]
  return 1
}

proc worst_slack { inst delay } {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
    set slack [get_property $pin slack_$delay]
    if { [string is double -strict $slack] } {
      set worst [expr { min($worst, $slack * $::to_ps) }]
    }
  }
  return $worst
}

eco_report "routed"

# Speed up the failing setup paths
# Each round moves every cell of each failing path to SLVT. A cell whose swap opens a hold miss at the
# fast corner goes back to its first master and is not moved again.
array set ::eco_kept {}
for { set round 1 } { $round <= 8 } { incr round } {
  set swapped {}
  foreach cells [failing_paths max $slow_corner $setup_target] {
    foreach inst $cells {
      if { [info exists ::eco_kept([$inst getName])] || [vt_of $inst] == "SL" } {
        continue
      }
      if { [swap_vt $inst SL] } {
        lappend swapped $inst
      }
    }
  }
  if { [llength $swapped] == 0 } {
    break
  }
  set reverted 0
  foreach corner [list $fast_corner $slow_corner] {
    foreach cells [failing_paths min $corner $hold_target] {
      foreach inst $cells {
        if { $inst in $swapped && ![info exists ::eco_kept([$inst getName])] } {
          replace_cell [$inst getName] $::eco_first([$inst getName])
          set ::eco_kept([$inst getName]) 1
          incr reverted
        }
      }
    }
  }
  puts "ECO: setup round $round, [llength $swapped] cells to SLVT, $reverted back for hold"
}

# Slow down the failing hold paths
# Each round moves the cell with the most setup slack on each failing path one step slower, while its
# setup slack stays above 30 ps.
set order {SL L R}
for { set round 1 } { $round <= 8 } { incr round } {
  set paths {}
  foreach corner [list $fast_corner $slow_corner] {
    lappend paths {*}[failing_paths min $corner $hold_target]
  }
  set swapped 0
  foreach cells $paths {
    set best ""
    set best_slack 30.0
    foreach inst $cells {
      set step [lsearch $order [vt_of $inst]]
      if { $step < 0 || $step == 2 } {
        continue
      }
      set slack [worst_slack $inst max]
      if { $slack > $best_slack } {
        set best $inst
        set best_slack $slack
      }
    }
    if { $best != "" && [swap_vt $best [lindex $order [expr { [lsearch $order [vt_of $best]] + 1 }]]] } {
      incr swapped
    }
  }
  puts "ECO: hold round $round, $swapped cells one step slower"
  if { $swapped == 0 } {
    break
  }
}

# Speed up the drivers of pins over the slew target
# Slew repair ends at the global routes, and a routed wire can still take a pin over sign-off's limit
# of 320 ps at SS. The SLVT copy of the driver drives the same wire harder, and it goes back if that
# opens a hold miss.
set slew_target 310.0
set slew_drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] != "input" } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] || $slew * $to_ps <= $slew_target } {
    continue
  }
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    if { [get_property $other direction] == "output" } {
      dict set slew_drivers [get_full_name [get_cells -of_objects $other]] \
        [format "%s at %.1f ps" [get_full_name $pin] [expr { $slew * $to_ps }]]
    }
  }
}
set slew_swapped 0
dict for {name reason} $slew_drivers {
  set inst [$::eco_block findInst $name]
  if { $inst == "NULL" || [vt_of $inst] == "SL" || ![swap_vt $inst SL] } {
    puts "ECO: slew, $name kept for $reason"
    continue
  }
  if { [worst_slack $inst min] < $hold_target } {
    replace_cell $name $::eco_first($name)
    puts "ECO: slew, $name back for hold, for $reason"
    continue
  }
  incr slew_swapped
  puts "ECO: slew, $name to SLVT for $reason"
}
puts "ECO: slew, $slew_swapped of [dict size $slew_drivers] drivers of pins over $slew_target ps to SLVT"

# List the swaps
set listing [open $::env(REPORTS_DIR)/5_3_eco_swaps.txt w]
set count 0
foreach name [lsort [array names ::eco_first]] {
  set master [[[$::eco_block findInst $name] getMaster] getName]
  if { $master != $::eco_first($name) } {
    puts $listing "$name $::eco_first($name) $master"
    incr count
  }
}
close $listing
puts "ECO: $count cells on another threshold voltage"

eco_report "repaired"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: done"
