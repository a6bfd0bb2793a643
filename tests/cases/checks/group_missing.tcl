# Delete the twenty-first reserved M7 group
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set groups {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $layer } {
    lappend groups [list [$box xMin] $obstruction]
  }
}
lassign [lindex [lsort -integer -index 0 $groups] 20] x0 obstruction
odb::dbObstruction_destroy $obstruction
write_db $::env(BAD_DB)
puts "written $::env(BAD_DB): M7 group 21 at x $x0 deleted"
