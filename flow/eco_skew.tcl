# Core clock skew ECO on the routed database
#
# Each memory takes its clock from a buffer of its own, which the tree stage places by estimate. When a
# memory clock pin still arrives more than the skew limit ahead of the latest register at SS on the routed
# tree, its buffer moves one threshold voltage step slower. The copies share outline and pins, so no wire
# moves and the extraction stays valid. The timing ECO that follows repairs what this costs.

# Time the core clock tree as the project's clock check does
# The check propagates clk_core from an ideal edge at its port, without the constraints' derating, so
# the SDC is not read here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
read_spef $::env(RESULTS_DIR)/5_3_eco.spef
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set to_ps [expr { [sta::unit_scale time] / 1e-12 }]

# Limit of the project's clock check, with a margin for the ideal port edge that the check uses
set skew_limit 80.0
set skew_margin 3.0

# Find the memory clock pins and the buffers that drive them alone
set memory_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { [get_property $pin is_clock] } {
      lappend memory_pins $pin
    }
  }
}
if { [llength $memory_pins] == 0 } {
  error "Clock skew ECO: no memory clock pins"
}

proc sole_memory_driver { pin } {
  set driver ""
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    set cell [get_cells -of_objects $other]
    set inst [$::block findInst [get_full_name $cell]]
    if { [get_property $other direction] == "output" } {
      set driver $inst
    } elseif { ![[$inst getMaster] isBlock] } {
      return ""
    }
  }
  return $driver
}

proc slower_master { inst } {
  set name [[$inst getMaster] getName]
  set steps {SL L L R}
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] || $vt == "R" } {
    return ""
  }
  regsub {_ASAP7_75t_(SL|L)$} $name "_ASAP7_75t_[dict get $steps $vt]" slower
  set master [[ord::get_db] findMaster $slower]
  return [expr { $master == "NULL" ? "" : $slower }]
}

# Measure the latest register and the earliest memory pin
proc skew_report { label } {
  set latest -1e9
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set latest [expr { max($latest, [get_property $pin arrival_max_rise] * $::to_ps) }]
  }
  set earliest 1e9
  foreach pin $::memory_pins {
    set earliest [expr { min($earliest, [get_property $pin arrival_min_rise] * $::to_ps) }]
  }
  puts [format "Clock skew ECO: %s, latest register %.1f ps, earliest memory %.1f ps, skew %.1f ps" $label \
    $latest $earliest [expr { $latest - $earliest }]]
  return $latest
}

# Slow the buffers of the early memories, a step a round
set report [open $::env(REPORTS_DIR)/5_3_skew_swaps.txt w]
set latest [skew_report "routed"]
for { set round 1 } { $round <= 3 } { incr round } {
  set floor [expr { $latest - $skew_limit + $skew_margin }]
  set drivers [dict create]
  foreach pin $memory_pins {
    set early [expr { [get_property $pin arrival_min_rise] * $to_ps }]
    if { $early >= $floor } {
      continue
    }
    set driver [sole_memory_driver $pin]
    if { $driver == "" || [slower_master $driver] == "" } {
      puts [format "Clock skew ECO: %s at %.1f ps has no buffer of its own to slow" [get_full_name $pin] $early]
      continue
    }
    dict set drivers [$driver getName] [format "%s at %.1f ps" [get_full_name $pin] $early]
  }
  if { [dict size $drivers] == 0 } {
    break
  }
  dict for {name reason} $drivers {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    set to [slower_master $inst]
    replace_cell $name $to
    puts "Clock skew ECO: round $round, $name $from to $to for $reason"
    puts $report "$name $from $to"
  }
  set latest [skew_report "round $round"]
}
close $report

write_db $::env(RESULTS_DIR)/5_3_skew.odb
puts "Clock skew ECO: done"
