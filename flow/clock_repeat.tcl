# Clock repeaters: split long clock wires to far register sinks
# Sourced by the clock tree completion (cts_post.tcl) before the leaves are balanced.
#
# The tree builder leaves a few registers of a small tree on a net of their own, far from its
# driver: the IQ output valid register hung 105 um from its BUFx12 and read 114 ps of clock slew at
# the typical corner against a limit of 60 ps (run release-1.0), and the IQ reset synchronizer sat
# 88 to 98 um out. Each clock net whose register or clock-gate sinks lie more than the reach from
# its driver gets one tree buffer halfway between the driver and the far sinks, which take its
# output. The balancing step after this sees the buffer as part of the tree.

proc repeat_sink_kind { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    return other
  }
  if { [string match ICG* [$master getName]] } {
    return gate
  }
  set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
  if { $lib_pin != "" && [get_property $lib_pin is_register_clock] } {
    return register
  }
  return other
}

proc repeat_clock_wires { reach_um master } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { round($reach_um * $dbu) }]
  set plans {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    if { !$ok } {
      continue
    }
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" || [repeat_sink_kind $iterm] == "other" } {
        continue
      }
      lassign [$iterm getAvgXY] ok sx sy
      if { $ok && abs($sx - $dx) + abs($sy - $dy) > $reach } {
        lappend far $iterm
        incr sum_x $sx
        incr sum_y $sy
      }
    }
    if { [llength $far] > 0 } {
      set cx [expr { double($sum_x) / [llength $far] }]
      set cy [expr { double($sum_y) / [llength $far] }]
      set x [expr { ($dx + $cx) / 2.0 / $dbu }]
      set y [expr { ($dy + $cy) / 2.0 / $dbu }]
      set distance [expr { (abs($cx - $dx) + abs($cy - $dy)) / $dbu }]
      lappend plans [list [$net getName] $far $x $y $distance]
    }
  }
  # Decide every repeater before the first edit
  set count 0
  foreach plan $plans {
    lassign $plan net_name far x y distance
    set pins [lmap iterm $far { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $master -net $net_name -load_pins $pins -location [list $x $y] \
      -buffer_name clkrepeat_$count -net_name clkrepeat_net_$count
    # insert_buffer may add a number to the names that it is given, so find the buffer by its input
    set repeater NULL
    foreach iterm [[[lindex $far 0] getNet] getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set repeater [$iterm getInst]
      }
    }
    if { $repeater == "NULL" || [[$repeater getMaster] getName] != $master } {
      utl::error FLW 964 "Clock repeat: no buffer found in front of the far sinks of $net_name."
    }
    [[lindex $far 0] getNet] setSigType CLOCK
    puts [format "Clock repeat: %s, %d far sinks %.1f um out, buffer %s at (%.1f, %.1f)" \
      $net_name [llength $far] $distance [$repeater getName] $x $y]
    incr count
  }
  puts "Clock repeat: $count buffers inserted"
  return $count
}
