# deliberate test bug: lane 2's bank pair mirrored into the south-east corner, where the seeder belongs and a
# four-lane floorplan puts lane 3. The derivative's floorplan check must fail its sram corners item.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {g_lane\\?\[2\\?\]} [$inst getName]]} continue
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[$core xMin] + [$core xMax] - [$box xMax]}] [$box yMin]
  $inst setPlacementStatus FIRM
  puts "moved [$inst getName] to x [expr {[[$inst getBBox] xMin] / double([$block getDbUnitsPerMicron])}] um"
}
write_db $::env(OUT_DB)
