# Move the eleventh reserved M6 group one track north
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
set pitch [expr { [lindex $tracks 1] - [lindex $tracks 0] }]
set groups {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $layer } {
    lappend groups [list [$box yMin] $obstruction]
  }
}
set obstruction [lindex [lsort -integer -index 0 $groups] 10 1]
set box [$obstruction getBBox]
set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
set width [$obstruction getEffectiveWidth]
odb::dbObstruction_destroy $obstruction
set moved [odb::dbObstruction_create $block $layer $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}]]
$moved setEffectiveWidth $width
write_db $::env(BAD_DB)
puts "written $::env(BAD_DB): M6 group 11 moved from y $y0 to [expr {$y0 + $pitch}]"
