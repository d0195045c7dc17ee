# Remove the wires of one routed signal net
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
