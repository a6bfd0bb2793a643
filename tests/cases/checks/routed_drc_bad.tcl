# Open one routed signal net and put an M3 obstruction across another's wire, on a copy of a routed database
# Input ROUTED_DRC_BAD_IN (a routed database, 5_2_route_drt.odb of the route stage); output
# build/checks/bad/routed_drc_bad.odb, for scripts/check_routed_drc.tcl, which must fail on it.
read_db $::env(ROUTED_DRC_BAD_IN)
set block [ord::get_db_block]

# The first two routed signal nets with three or more pins, by name
set nets {}
foreach net [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$block getNets]] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" && [llength [$net getITerms]] >= 3 } {
    lappend nets $net
    if { [llength $nets] == 2 } {
      break
    }
  }
}
lassign $nets opened shorted

# Open the first: its wire is removed
odb::dbWire_destroy [$opened getWire]

# Short the second: an obstruction over the middle of its first M3 shape
set layer [[ord::get_db_tech] findLayer M3]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$paths begin [$shorted getWire]
set box ""
while { $box == "" && [$paths getNextPath $path] } {
  while { [$paths getNextShape $path_shape] } {
    set shape [$path_shape cget -shape]
    if { ![$shape isVia] && [$shape getTechLayer] == $layer } {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      break
    }
  }
}
if { $box == "" } {
  error "no M3 shape on [$shorted getName]"
}
lassign $box x0 y0 x1 y1
set ym [expr { ($y0 + $y1) / 2 }]
odb::dbObstruction_create $block $layer [expr { $x0 - 40 }] [expr { $ym - 20 }] [expr { $x1 + 40 }] [expr { $ym + 20 }]
file mkdir build/checks/bad
write_db build/checks/bad/routed_drc_bad.odb
puts "written routed_drc_bad.odb: [$opened getName] opened, an M3 obstruction across [$shorted getName]"
