# Move the first tile of the top past the east edge of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [$core xMax] [[$inst getBBox] yMin]
    puts "case: [$inst getName] moved to x [$core xMax]"
    break
  }
}
