# Clock tree completion

set block [ord::get_db_block]

# Keep the bare tree, so that this hook can be tried again without building the tree anew
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
set memory_list [open $::env(RESULTS_DIR)/4_1_cts_memory_pins.txt w]
foreach entry $::memory_clock_pins {
  lassign $entry iterm root_name
  puts $memory_list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $root_name]
}
close $memory_list

# Classify a clock pin's cell from its Liberty: buffer, inverter, register or other
proc clock_load_kind { iterm } {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if { ![info exists ::clock_load_kinds($key)] } {
    set kind other
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if { $lib_cell != "" } {
      set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
      if { [get_property $lib_cell is_buffer] } {
        set kind buffer
      } elseif { [get_property $lib_cell is_inverter] } {
        set kind inverter
      } elseif { $lib_pin != "" && [get_property $lib_pin is_register_clock] } {
        set kind register
      }
    }
    set ::clock_load_kinds($key) $kind
  }
  return $::clock_load_kinds($key)
}

# Find the register leaf nets below a clock net, with their polarity
# Buffers and inverters are followed and clock gates are not, so a memory stays on an
# ungated branch. Nets that feed only clock gates are left out, since the tree builder
# clocks those early by the gate's own delay.
proc clock_leaf_nets { root } {
  set leaves {}
  set queue [list [list $root 0]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set drives_register 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set kind [clock_load_kind $iterm]
      if { $kind == "register" } {
        set drives_register 1
      }
      if { $kind ni {buffer inverter} } {
        continue
      }
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend queue [list [$output getNet] [expr { $inverted ^ ($kind == "inverter") }]]
        }
      }
    }
    if { $drives_register } {
      lappend leaves [list $net $inverted]
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return NULL
}

# Give each memory a clock buffer of its own, on the parent of the nearest register leaf
# The new buffer hangs on the same parent net as that leaf buffer, so it sits at the same
# depth of the tree. It is placed just outside the memory's pin edge, and the detailed
# placement below legalizes it.
set dbu [$block getDbUnitsPerMicron]
set buffer_gap [expr { round(3.0 * $dbu) }]
set memory_pins [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry iterm root_name
  dict lappend memory_pins [list [[$iterm getInst] getName] $root_name] $iterm
}
set leaf_cache [dict create]
set memory_count 0
dict for {key iterms} $memory_pins {
  lassign $key memory_name root_name
  if { ![dict exists $leaf_cache $root_name] } {
    set leaves {}
    foreach leaf [clock_leaf_nets [$block findNet $root_name]] {
      lassign $leaf net inverted
      set driver [net_driver $net]
      if { !$inverted && $driver != "NULL" } {
        lappend leaves [list $driver {*}[[$driver getInst] getLocation]]
      }
    }
    dict set leaf_cache $root_name $leaves
  }
  set memory [$block findInst $memory_name]
  set memory_box [$memory getBBox]
  set pin_box [[lindex $iterms 0] getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set best NULL
  set best_distance 0
  foreach leaf [dict get $leaf_cache $root_name] {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 961 "No register leaf of $root_name for $memory_name."
  }
  set leaf_buffer [$best getInst]
  set parent NULL
  foreach input [$leaf_buffer getITerms] {
    if { [$input getIoType] == "INPUT" && [$input getNet] != "NULL" } {
      set parent [$input getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$memory_count]
  set net [odb::dbNet_create $block clknet_memory_$memory_count]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if { [$pin getIoType] == "INPUT" && [[$pin getMTerm] getSigType] ni {POWER GROUND} } {
      $pin connect $parent
    } elseif { [$pin getIoType] == "OUTPUT" } {
      $pin connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  if { abs($x - [$memory_box xMin]) < abs($x - [$memory_box xMax]) } {
    set buffer_x [expr { [$memory_box xMin] - $buffer_gap - [[$buffer getMaster] getWidth] }]
  } else {
    set buffer_x [expr { [$memory_box xMax] + $buffer_gap }]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  incr memory_count
  puts [format "Clock tree: %s on clkbuf_memory_%d beside %s, %.1f um away" $memory_name \
    [expr { $memory_count - 1 }] [$leaf_buffer getName] [expr { double($best_distance) / $dbu }]]
}
global_connect

# Move the sinks that a memory cuts off from their driver to a net of the same clock on their side
# Register and clock-gate sinks go to a leaf net, tree buffers to a trunk net at the same depth. The
# reach is that of the clock repeaters below: on release-1.1's bare tree, 64 of 67 such register and
# clock-gate sinks found a leaf within 40 um and the last three within 48 um. The edits come before
# the parasitics are first estimated, since the estimator stops on nets that the database changed
# under it (EST-0104).
source $::env(PROJECT_DIR)/flow/clock_sides.tcl
move_clock_sinks_to_side 50.0

# Read the constraints again against the built tree
# Port budgets count from the mean arrival at the registers, which exists only now. The hook
# runs inside a procedure, and the constraints keep tables of their own at global level.
set ::clock_tree_built 1
sta::clear_sta
foreach sdc_file $::env(BACKEND_SDC_FILES) {
  uplevel #0 [list read_sdc $sdc_file]
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
source $::env(PROJECT_DIR)/scripts/product_rules.tcl
estimate_parasitics -placement

# Split the long wires to far register sinks, then balance the leaves of each tree
source $::env(PROJECT_DIR)/flow/clock_repeat.tcl
repeat_clock_wires 50.0 BUFx12_ASAP7_75t_SL
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/cts_balance.tcl
estimate_parasitics -placement

# Clock each memory at the bottom of its registers' window
# A memory hung beside a register leaf came out about 90 ps after the registers that read it (run
# route-01), and a memory buffer moved up the tree got an input wire of 100 um that cost 80 ps more
# once routed (run route-02). Each memory's buffer instead taps the tree net, within 60 um of it,
# whose arrival brings the memory nearest the earliest register leaf. The input wire is charged for
# the gap between routed and estimated delay, which grows with the square of its length: 80 ps at
# 100 um. A charge of 0.8 ps a micron left the memories up to 50 ps before the earliest register
# once routed (run route-06). A memory that still comes out early by more than the margin gets a
# tree buffer in front of it; the last of six passes only reports.
proc memory_pin_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}
proc signal_input { inst } {
  foreach pin [$inst getITerms] {
    if { [$pin getIoType] == "INPUT" && [$pin getNet] != "NULL"
         && [[$pin getMTerm] getSigType] ni {POWER GROUND} } {
      return $pin
    }
  }
  return NULL
}

# List the input pins of the tree buffers that carry the clock unmixed and ungated
proc tree_taps { root } {
  set taps {}
  set queue [list $root]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" || [clock_load_kind $iterm] != "buffer" } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match clkbuf_memory_* [$inst getName]] || [string match clk*delay* [$inst getName]] } {
        continue
      }
      lassign [$inst getLocation] x y
      lappend taps [list $iterm $x $y]
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $taps
}
set memory_margin 15.0
set memory_reach [expr { round(60.0 * $dbu) }]
proc wire_charge { distance } {
  set microns [expr { double($distance) / $::cts_dbu }]
  return [expr { 0.008 * $microns * $microns }]
}
set ::cts_dbu $dbu
set memory_keys [dict keys $memory_pins]
set memory_tried [dict create]
set memory_passes 6
for { set pass 1 } { $pass <= $memory_passes } { incr pass } {
  # Find the earliest register leaf and the tree taps of each clock
  set window [dict create]
  set taps [dict create]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach source [get_property $clock sources] {
      set root [[$block findBTerm [get_full_name $source]] getNet]
      foreach leaf [balance_leaves $root] {
        lassign $leaf net sinks
        set registers {}
        foreach iterm $sinks {
          if { ![[[$iterm getInst] getMaster] isBlock] } {
            lappend registers $iterm
          }
        }
        if { [llength $registers] > 0 } {
          lappend arrivals [balance_arrival $registers]
        }
      }
      dict set taps [$root getName] [tree_taps $root]
    }
    foreach source [get_property $clock sources] {
      if { [llength $arrivals] > 0 } {
        dict set window [[[$block findBTerm [get_full_name $source]] getNet] getName] \
          [tcl::mathfunc::min {*}$arrivals]
      }
    }
  }

  # Decide every change before the first edit, since the timer reads no arrival after an edit
  # until the parasitics are estimated again
  set moves {}
  for { set index 0 } { $index < $memory_count } { incr index } {
    set key [lindex $memory_keys $index]
    set iterms [dict get $memory_pins $key]
    set target [dict get $window [lindex $key 1]]
    set arrival [tcl::mathfunc::max {*}[lmap iterm $iterms { memory_pin_arrival $iterm }]]
    set buffer [$block findInst clkbuf_memory_$index]
    set input [signal_input $buffer]
    set input_arrival [memory_pin_arrival $input]
    set stage [expr { $arrival - $input_arrival }]
    lassign [$buffer getLocation] x y
    set current_distance {}
    foreach other [[$input getNet] getITerms] {
      if { [$other getInst] != $buffer } {
        lassign [[$other getInst] getLocation] other_x other_y
        lappend current_distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
      }
    }
    set arrival [expr { $arrival + [wire_charge [tcl::mathfunc::min {*}$current_distance]] }]
    dict set memory_tried $index [[$input getNet] getName] 1
    set best NULL
    set best_error [expr { abs($arrival - $target) }]
    foreach tap [dict get $taps [lindex $key 1]] {
      lassign $tap iterm tap_x tap_y
      # Skip the nets that this memory has tapped before, so that no memory swings between two
      if { abs($tap_x - $x) + abs($tap_y - $y) > $memory_reach
           || [dict exists $memory_tried $index [[$iterm getNet] getName]] } {
        continue
      }
      set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
      set error [expr { abs([memory_pin_arrival $iterm] + $stage + [wire_charge $distance] - $target) }]
      if { $error < $best_error - 5.0 } {
        set best $iterm
        set best_error $error
      }
    }
    if { $pass == $memory_passes } {
      set action "final"
    } elseif { $arrival > $target + $memory_margin || $arrival < $target - $memory_margin } {
      if { $best != "NULL" } {
        lappend moves [list tap $input [$best getNet]]
        set action "moved to [[$best getNet] getName]"
      } elseif { $arrival < $target - $memory_margin } {
        lappend moves [list delay $index $iterms [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
        set action "one buffer added"
      } else {
        set action "late, with no nearer tap"
      }
    } else {
      set action "kept"
    }
    puts [format "Clock tree: pass %d, %s at %.1f ps with its wire charged, earliest register leaf %.1f ps, %s" $pass \
      [lindex $key 0] $arrival $target $action]
  }

  # Add the delay buffers, then move the buffers to their new taps
  foreach move $moves {
    if { [lindex $move 0] == "delay" } {
      lassign $move kind index iterms x y
      set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -net [[[lindex $iterms 0] getNet] getName] \
        -load_pins $pins -location [list $x $y] \
        -buffer_name clkmemory_delay_${index}_$pass -net_name clkmemory_delay_net_${index}_$pass
    }
  }
  foreach move $moves {
    if { [lindex $move 0] == "tap" } {
      lassign $move kind input net
      $input disconnect
      $input connect $net
    }
  }
  estimate_parasitics -placement
  if { [llength $moves] == 0 } {
    break
  }
}

# Repair setup and hold, then legalize with the padding
# The setup pass takes about 40 minutes at this size, and the end of global routing repairs hold only.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
