# Wires of the abutted nets
# A net that joins two blocks by abutment has touching pins and no wire, so
# extraction gives it no parasitics. Each gets a wire on its pins' layer from
# one pin's middle to the other's, which adds no metal beyond the pins.

# Whether a net joins exactly two block pins that touch
proc abutted_net {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2 || [$net getWire] ne "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} { return 0 }
  }
  lassign [lmap iterm [$net getITerms] { $iterm getBBox }] first second
  expr {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] &&
    [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax]}
}

proc wire_abutted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || ![abutted_net $net]} continue
    lassign [$net getITerms] first second
    set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set ends [lmap iterm [list $first $second] {
      set box [$iterm getBBox]
      list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    foreach end $ends { $encoder addPoint {*}$end }
    $encoder end
    incr count
  }
  puts "abutment: $count abutted nets given a wire over their pins"
  return $count
}
