# Pin placement on the track grid

# Intervals, in um across the layer's direction, that supply wires take on a layer
proc supply_intervals {layer_name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} continue
        if {$vertical} {
          lappend intervals [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        } else {
          lappend intervals [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  return [lsort -unique $intervals]
}

# Tracks of a layer between low and high, in um, clear of the given intervals
proc free_tracks {layer_name blocked clearance low high} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set free {}
  foreach position $positions {
    set position [expr {$position / double($dbu)}]
    if {$position < $low || $position > $high} continue
    set clear 1
    foreach interval $blocked {
      lassign $interval left right
      if {$position > $left - $clearance && $position < $right + $clearance} { set clear 0 }
    }
    if {$clear} { lappend free $position }
  }
  return $free
}

# Place one pin on an edge of the die at a track position
proc edge_pin {name layer_name edge position length} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
  set die [[ord::get_db_block] getDieArea]
  set top [expr {[$die yMax] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  switch $edge {
    south { set location [list $position [expr {$length / 2}]]; set size [list $width $length] }
    north { set location [list $position [expr {$top - $length / 2}]]; set size [list $width $length] }
    west { set location [list [expr {$length / 2}] $position]; set size [list $length $width] }
    east { set location [list [expr {$right - $length / 2}] $position]; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Spread groups of pins evenly over free tracks; every pin of a group takes
# the same track on its own edge.
proc spread_pins {groups layer_name tracks length} {
  set count [llength $groups]
  if {$count > [llength $tracks]} { error "pins: $count pins do not fit on [llength $tracks] tracks of $layer_name" }
  set step [expr {double([llength $tracks]) / $count}]
  set index 0
  foreach group $groups {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    foreach {name edge} $group { edge_pin $name $layer_name $edge $position $length }
    incr index
  }
  puts [format "pins: %d on %s, one in %.1f free tracks" $count $layer_name $step]
}

# Fail on ports without a pin
proc check_all_pins {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
  }
  if {[llength $unplaced]} { error "pins: [llength $unplaced] ports without a pin, such as [lrange $unplaced 0 9]" }
}
