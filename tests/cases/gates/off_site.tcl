# Move one cell half a site off its row grid
set inst [lindex [[ord::get_db_block] getInsts] 100]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 27}] $y
