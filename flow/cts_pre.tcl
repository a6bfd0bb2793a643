# Clock tree preparation

# Size the clock gates for the tree
# Synthesis maps every gate to ICGx1 LVT, and the resizer may not touch a clock gate. At the
# slow corner an ICGx1 LVT takes 71 ps into 23 fF and an ICGx4 SLVT 41 ps, and the polar
# decoder's registers sit behind two gates in a row, so every gate becomes an ICGx4 SLVT.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
if { $gate_master == "NULL" } {
  utl::error FLW 962 "ICGx4_ASAP7_75t_SL is not in the libraries."
}
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]] && [$inst getMaster] != $gate_master } {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "Clock tree: $gate_count clock gates now ICGx4_ASAP7_75t_SL"

# Clone each clock gate for every cluster of its registers
# A gate that drives a few hundred registers over 70 um gets a tree of two or three levels of its
# own below the gate, on top of the levels above it. A clone for each cluster of registers sits at
# the leaf level of one tree, so the gated registers are clocked no later than the rest, and each
# gate's clock arrives close to its registers' clock, which eases the enable paths.
set clone_block [ord::get_db_block]
set ::clone_size 24
set ::clone_diameter [expr { round(30.0 * [$clone_block getDbUnitsPerMicron]) }]
proc clone_clusters { sinks } {
  global clone_size clone_diameter
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= 1 || ([llength $sinks] <= $clone_size && max($width, $height) <= $clone_diameter) } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [clone_clusters [lrange $sorted 0 [expr { $half - 1 }]]] \
    [clone_clusters [lrange $sorted $half end]]]
}
proc clone_centre { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}
set gates {}
foreach inst [$clone_block getInsts] {
  if { [$inst getMaster] == $gate_master } {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set clusters [clone_clusters $sinks]
  $gate setLocation {*}[clone_centre [lindex $clusters 0]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set clone [odb::dbInst_create $clone_block $gate_master "[$gate getName]_clone$index"]
    foreach pin_name {CLK ENA SE} {
      [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    set clone_net [odb::dbNet_create $clone_block "[$gated_net getName]_clone$index"]
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[clone_centre $cluster]
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}
global_connect
puts "Clock tree: $clone_count clock gate clones for [llength $gates] gates"

source $::env(PROJECT_DIR)/scripts/product_rules.tcl

# Legalize the clones before the tree is built
# A clone sits at its cluster's centre, and two clones of neighbouring gates can take the same
# point. The tree builder keeps one sink for each pin location, so the second clone's CLK pin was
# left unconnected and its 22 registers had no clock (run route-06). The legalizer gives every
# clone a site of its own, with the padding of the product rules.
detailed_placement
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set root_net [[$clone_block findBTerm [get_full_name $source]] getNet]
    set pin_points [dict create]
    foreach iterm [$root_net getITerms] {
      if { [$iterm getIoType] != "INPUT" || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set key "$x $y"
      if { [dict exists $pin_points $key] } {
        utl::error FLW 963 "Clock sinks [dict get $pin_points $key] and [[$iterm getInst] getName] of [$root_net getName] share the pin location $key; the tree builder would drop one."
      }
      dict set pin_points $key [[$iterm getInst] getName]
    }
  }
}
puts "Clock tree: clones legalized, no two sinks of a clock source net at one pin location"

# Estimate clock wires at M5 values
# The platform's clock wire (51 ohm/um) is far above any routing layer's, and the tree
# builder would size the tree for it.
set_wire_rc -clock -layer M5

# Detach the memory clock pins
# The tree builder puts memories on a macro tree of their own, which is clocked well ahead of
# the registers. They are hung on the register tree once it is built.
set ::memory_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend ::memory_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
      }
    }
  }
}
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins detached"

# Build trees on the clock sources' nets only
# Each gated net now holds one clone's cluster of at most 24 registers, which the gate drives itself.
# A tree of its own put a root and a leaf buffer behind every gate, 40 ps at the slow corner (run
# cts-exp-01).
set clock_roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_roots [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[lmap net $clock_roots { $net getName }]}"
puts "Clock tree: trees on [llength $clock_roots] clock source nets only"
