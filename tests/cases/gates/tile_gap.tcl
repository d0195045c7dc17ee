# Lift the top tile of column 0 by two rows, off its neighbour's north pins
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] ne "g_column\[0\].g_tile\[2\].u_tile"} continue
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setLocation [$box xMin] [expr {[$box yMin] + 540}]
  puts "case: [$inst getName] lifted by 0.54 um"
}
