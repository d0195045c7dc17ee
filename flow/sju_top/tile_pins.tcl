# Tile clock pins evened out
# Abutted paths run between neighbouring tiles' band registers, so each tile
# pin that the tree reaches early gets buffers until it is within the
# tolerance of the latest. Each buffer goes beside the cell that drives the
# pin, so that the long wire to the pin keeps a strong driver, and repairs keep
# it as it stands. The wires are estimated as the stage allows (placement or
# global routing).

proc tile_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == sju_tile"] -filter "name == clk"
}

proc even_tile_clock_pins {estimate} {
  global tile_pin_tolerance tile_pin_delay_cell tile_pin_most_buffers
  estimate_parasitics -$estimate
  set latest [tcl::mathfunc::max {*}[lmap pin [tile_clock_pins] { get_property $pin arrival_max_rise }]]
  foreach pin [tile_clock_pins] {
    for {set added 0} {$added < $tile_pin_most_buffers} {incr added} {
      set arrival [get_property $pin arrival_max_rise]
      if {$latest - $arrival <= $tile_pin_tolerance} break
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      insert_buffer -buffer_cell $tile_pin_delay_cell -load_pins $pin -location $location \
        -buffer_name tile_clock_delay -net_name tile_clock_delay
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set_dont_touch [get_cells -of_objects $driver]
      estimate_parasitics -$estimate
    }
    puts [format "tile pins: %s at %.1f ps after %d buffers, latest %.1f ps" \
      [get_full_name $pin] [get_property $pin arrival_max_rise] $added $latest]
  }
}

# Clock every tile pin later by the same number of buffers
proc lag_tile_clock_pins {count} {
  global tile_pin_delay_cell
  foreach pin [tile_clock_pins] {
    for {set added 0} {$added < $count} {incr added} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      insert_buffer -buffer_cell $tile_pin_delay_cell -load_pins $pin -location $location \
        -buffer_name tile_clock_lag -net_name tile_clock_lag
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set_dont_touch [get_cells -of_objects $driver]
    }
  }
}

# Step the drivers of neighbouring tile pins on the routed wires
# The estimates before routing leave neighbouring pins up to 20 ps apart once
# extracted. Each round takes a column's widest step between neighbours and
# gives the early pin's driver the next slower flavour, or the late pin's the
# next faster one. The flavours share footprint and pins, so the routed wires
# stay as they are, and the drivers are kept from later repairs.
proc swap_flavour {inst flavours direction} {
  set master [[$inst getMaster] getName]
  foreach flavour $flavours {
    if {![string match *_$flavour $master]} continue
    set index [expr {[lsearch -exact $flavours $flavour] + $direction}]
    if {$index < 0 || $index >= [llength $flavours]} { return 0 }
    set twin [[ord::get_db] findMaster [string range $master 0 end-[string length $flavour]][lindex $flavours $index]]
    if {$twin eq "NULL"} { return 0 }
    $inst setDoNotTouch 0
    $inst swapMaster $twin
    $inst setDoNotTouch 1
    return 1
  }
  return 0
}

proc tile_pin_driver {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc step_tile_clock_drivers {flavours target most_rounds} {
  set positions {}
  foreach pin [tile_clock_pins] {
    regexp {g_column\[([0-9]+)\]\.g_tile\[([0-9]+)\]} [get_full_name $pin] -> column position
    dict set positions $column $position $pin
  }
  for {set round 0} {$round < $most_rounds} {incr round} {
    set widest 0.0
    dict for {column pins} $positions {
      set order [lsort -integer [dict keys $pins]]
      foreach lower [lrange $order 0 end-1] upper [lrange $order 1 end] {
        set first [dict get $pins $lower]
        set second [dict get $pins $upper]
        set step [expr {[get_property $second arrival_max_rise] - [get_property $first arrival_max_rise]}]
        if {abs($step) > $widest} {
          set widest [expr {abs($step)}]
          set pair [expr {$step > 0 ? [list $first $second] : [list $second $first]}]
        }
      }
    }
    if {$widest <= $target} break
    lassign $pair early late
    set slower [tile_pin_driver $early]
    set faster [tile_pin_driver $late]
    if {[swap_flavour [sta::sta_to_db_inst $slower] $flavours -1]} {
      puts [format "tile pins: %.1f ps step, %s slower" $widest [get_full_name $slower]]
    } elseif {[swap_flavour [sta::sta_to_db_inst $faster] $flavours 1]} {
      puts [format "tile pins: %.1f ps step, %s faster" $widest [get_full_name $faster]]
    } else {
      break
    }
  }
  puts [format "tile pins: widest step %.1f ps after %d rounds" $widest $round]
}

# Tile clock pins on a tree of their own
# In one tree with the registers, the builder reaches the far tile pins
# through the top levels that span the die, and delays every register to
# match. The registers therefore get a tree without the tiles, the tile pins
# one of their own from a buffer beside the clock port, and the registers'
# root is delayed until the registers lie the lead behind the latest tile pin.
proc mean_register_arrival {} {
  set arrivals [lmap pin [all_registers -clock clk -clock_pins] { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc build_separate_tile_clock_trees {} {
  global clock_buffers clock_max_skew clock_cluster_size tile_tree_distance tile_tree_cluster_size \
    tile_tree_max_skew tile_pin_lead tile_pin_delay_cell
  set block [ord::get_db_block]

  # Registers alone
  set tile_terms [lmap pin [tile_clock_pins] { sta::sta_to_db_pin $pin }]
  foreach term $tile_terms { $term disconnect }
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

  # Tile pins from a buffer beside the port
  set port [$block findBTerm clk]
  set port_net [$port getNet]
  set register_roots [lmap term [$port_net getITerms] { $term getInst }]
  set box [$port getBBox]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] tile_clock_root]
  $root setLocation [$box xMin] [expr {[$box yMax] + 1000}]
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  set tile_net [odb::dbNet_create $block tile_clock]
  $tile_net setSigType CLOCK
  [$root findITerm Y] connect $tile_net
  foreach term $tile_terms { $term connect $tile_net }
  detailed_placement
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -clk_nets tile_clock \
    -max_skew $tile_tree_max_skew -distance_between_buffers $tile_tree_distance \
    -sink_clustering_size $tile_tree_cluster_size -no_insertion_delay
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Delay the registers' root
  set latest [tcl::mathfunc::max {*}[lmap pin [tile_clock_pins] { get_property $pin arrival_max_rise }]]
  set root_pins [lmap inst $register_roots { get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input" }]
  set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMax] / 1000.0 + 2.0}]]
  for {set added 0} {$added < 20} {incr added} {
    set mean [mean_register_arrival]
    if {$mean - $latest >= $tile_pin_lead} break
    insert_buffer -buffer_cell $tile_pin_delay_cell -load_pins $root_pins -location $location \
      -buffer_name register_clock_delay -net_name register_clock_delay
    set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $root_pins 0]] -filter "direction == output"]]
    estimate_parasitics -placement
  }
  puts [format "cts: tile pins on their own tree, the latest at %.1f ps; registers at %.1f ps on average after %d buffers" \
    $latest $mean $added]
}
