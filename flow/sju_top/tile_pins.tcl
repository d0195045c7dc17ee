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
