# Clock leaf balancing

source $::env(PROJECT_DIR)/flow/clock_leaves.tcl

# Delay the early leaves of each clock into a window below its latest leaf
# The latest leaf sets the insertion delay and is left alone. Each early leaf gets a chain
# of tree buffers between its driver and its register sinks, so clock gates on the same net
# keep their timing. A buffer is taken at the upper end of its
# delay, so the chains fall short rather than overshoot, and three more passes close the gap.
set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]
set balance_master BUFx12_ASAP7_75t_SL
set balance_window 50.0
set balance_step 30.0
set balance_count 0
foreach clock [all_clocks] {
  set roots {}
  foreach source [get_property $clock sources] {
    lappend roots [[$balance_block findBTerm [get_full_name $source]] getNet]
  }
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set leaves {}
    foreach root $roots {
      foreach leaf [balance_leaves $root] {
        lassign $leaf net sinks
        lappend leaves [list $net [balance_arrival $sinks] $sinks]
      }
    }
    set arrivals [lmap leaf $leaves { lindex $leaf 1 }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set delayed 0
    foreach leaf $leaves {
      lassign $leaf net arrival sinks
      if { $arrival >= $latest - $balance_window } {
        continue
      }
      set steps [expr { max(1, int(($latest - $balance_window / 2 - $arrival) / $balance_step)) }]
      set driver NULL
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] == "OUTPUT" } {
          set driver [$iterm getInst]
        }
      }
      lassign [$driver getLocation] x y
      set location [list [expr { double($x) / $balance_dbu }] [expr { double($y) / $balance_dbu }]]
      set pins [lmap iterm $sinks { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
      for { set step 0 } { $step < $steps } { incr step } {
        insert_buffer -buffer_cell $balance_master -net [[[lindex $sinks 0] getNet] getName] \
          -load_pins $pins -location $location -buffer_name clkdelay_$balance_count \
          -net_name clkdelay_net_$balance_count
        incr balance_count
      }
      incr delayed
    }
    puts [format "Clock balance: %s pass %d, %d leaves from %.1f to %.1f ps, %d delayed" \
      [get_name $clock] $pass [llength $leaves] $earliest $latest $delayed]
    if { $delayed == 0 } {
      break
    }
  }
}
puts "Clock balance: $balance_count buffers inserted"
