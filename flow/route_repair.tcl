# Detailed routing, last session: repair the full routing with every wire ROUTED
#
# The full detailed routing runs with the clean trunk wires FIXED (flow/route_trunk_fixed.tcl). Beside a
# fixed wire the router holds other nets to the LEF's spacing only, not to the trunk rule's double
# spacing, and reports nothing. With every trunk wire ROUTED again, the router's check
# (scripts/check_routed_drc.tcl, run on 5_2_route_drt.odb before this session) names those violations.
# This session removes the wire of every net named in them that does not carry the trunk rule, and runs
# the router again from the database's wires: it routes those nets anew, and a ROUTED wire's non-default
# spacing counts in its costs for them, so that they keep the trunk rule's spacing from the trunk wires.
# The trunk wires are left as they are unless a violation is still left after the router's first
# iterations, in which case it may reroute trunk nets too, within the guides given below.
#
# The log names every trunk net whose wire the session changed; the rules report counts trunk wire off
# M6 and M7 on the final database. The result is checked in a session of its own (routed-drc).
#
# Inputs: RESULTS_DIR with 5_2_route_drt.odb (every wire ROUTED) and 5_1_grt.sdc, REPAIR_DRC_REPORT (the
# router's check of that database), NUM_CORES.
# Output: RESULTS_DIR/5_2_route.odb, REPORTS_DIR/5_route_drc_repair.rpt.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] trunk_wires.tcl]
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The wire of every trunk net before the repair
set before [dict create]
foreach net [trunk_wire_nets $block] {
  set name [$net getName]
  set types [trunk_wire_types [$net getWire]]
  if { [lsort -unique $types] != "ROUTED" } {
    error "Route repair: trunk net $name has wire types [lsort -unique $types], not only ROUTED"
  }
  dict set before $name [trunk_wire_names [trunk_wire_ops [$net getWire]]]
}
if { [dict size $before] == 0 } {
  error "Route repair: no trunk net with a wire"
}
puts "Route repair: [dict size $before] trunk nets, every wire ROUTED"

# Guide each trunk net along its own wire
# The trunk sessions gave each trunk net one guide on M6 and one on M7 over the box of its pins, up to the
# whole core. Once few violations are left, the router repairs them in workers that cover the guides of
# the nets named in them, and over such a guide it stops with 'vector::_M_fill_insert'. Each trunk net's
# guides are therefore replaced by the global routing cells that its wire covers, layer by layer, with
# both layers of every via, so that a repair moves a trunk wire only within the cells and layers that it
# already uses.
set grid [$block getGCellGrid]
set grid_xs [lsort -integer [$grid getGridX]]
set grid_ys [lsort -integer [$grid getGridY]]
set die [$block getDieArea]
if { [llength $grid_xs] < 2 || [llength $grid_ys] < 2 } {
  error "Route repair: no global routing cell grid"
}
lappend grid_xs [$die xMax]
lappend grid_ys [$die yMax]
# The cells that a range covers, as their lower and upper edges
proc cell_span { edges lo hi } {
  set first [lsearch -sorted -integer -bisect $edges $lo]
  set last [lsearch -sorted -integer -bisect $edges $hi]
  if { $first < 0 } { set first 0 }
  if { $last < 0 } { set last 0 }
  if { $last >= [llength $edges] - 1 } { set last [expr { [llength $edges] - 2 }] }
  if { $first > $last } { set first $last }
  return [list [lindex $edges $first] [lindex $edges [expr { $last + 1 }]]]
}
set guides_before 0
set guides_after 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [trunk_wire_nets $block] {
  set boxes [dict create]
  $paths begin [$net getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      lassign [cell_span $grid_xs [$shape xMin] [$shape xMax]] x0 x1
      lassign [cell_span $grid_ys [$shape yMin] [$shape yMax]] y0 y1
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers {
        dict set boxes [list $layer $x0 $y0 $x1 $y1] 1
      }
    }
  }
  if { [dict size $boxes] == 0 } {
    error "Route repair: trunk net [$net getName] has no wire shape"
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr guides_before
  }
  foreach key [dict keys $boxes] {
    lassign $key layer x0 y0 x1 y1
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    incr guides_after
  }
}
puts "Route repair: trunk guides replaced, $guides_before over the pins' boxes, $guides_after along the wires"

# Remove the wire of every net that the check names and that does not carry the trunk rule
# Names are compared without the backslashes that escape their brackets.
if { ![info exists ::env(REPAIR_DRC_REPORT)] || ![file exists $::env(REPAIR_DRC_REPORT)] } {
  error "Route repair: no report of the router's check (REPAIR_DRC_REPORT)"
}
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [string map {\\ {}} [$net getName]] $net
}
set input [open $::env(REPAIR_DRC_REPORT) r]
set violations 0
set sources 0
set removed [dict create]
set trunk_named [dict create]
while { [gets $input line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr violations
    continue
  }
  if { ![regexp {^\s*srcs:(.*)$} $line -> list] } {
    continue
  }
  incr sources
  foreach source [regexp -all -inline {\S+} [string map {\\ {}} $list]] {
    if { ![regexp {^net:(.+)$} $source -> name] } {
      continue
    }
    if { ![dict exists $nets_by_name $name] } {
      error "Route repair: the check names net $name, which the database does not hold"
    }
    set net [dict get $nets_by_name $name]
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" && [$rule getName] == "clock_trunk" } {
      dict set trunk_named $name 1
      continue
    }
    if { [$net isSpecial] || [dict exists $removed $name] || [$net getWire] == "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    dict set removed $name 1
  }
}
close $input
if { $sources != $violations } {
  error "Route repair: $violations violations but $sources source lines in $::env(REPAIR_DRC_REPORT)"
}
puts "Route repair: the check named $violations violations; wires of [dict size $removed] other nets removed:\
  [lsort [dict keys $removed]]; trunk nets named: [lsort [dict keys $trunk_named]]"

set drc_report $::env(REPORTS_DIR)/5_route_drc_repair.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
if { ![design_is_routed] } {
  error "Route repair: the design has unrouted nets"
}

set changed 0
foreach net [trunk_wire_nets $block] {
  set name [$net getName]
  if { ![dict exists $before $name] } {
    error "Route repair: trunk net $name has a wire only after the repair"
  }
  if { [trunk_wire_names [trunk_wire_ops [$net getWire]]] != [dict get $before $name] } {
    incr changed
    puts "Route repair: trunk net $name changed"
  }
  dict unset before $name
}
if { [dict size $before] > 0 } {
  error "Route repair: trunk nets without a wire after the repair: [dict keys $before]"
}
puts "Route repair: $changed trunk nets changed"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "Route repair: done"
