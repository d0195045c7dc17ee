# Join unit clock tree

read_db $::env(PLACE_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/sju_top/settings.tcl
source $::env(FLOW_DIR)/sju_top/settings_cts.tcl
set out $::env(STAGE_DIR)
set stage cts

read_sdc $::env(SDC)
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# Clock wires on M5
# The kit's default clock wire value (51 ohm/um) is far above M5's and would
# oversize the tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree
# The tiles' clock pins are sinks with the insertion delay of their views
# (max_clock_tree_path), so the tree reaches them that much earlier than the
# top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# Even out the tiles' clock pins
# Each buffer goes beside the cell that drives the pin, so the long wire to
# the pin keeps its strong driver's neighbour, and repairs keep it as it
# stands.
proc tile_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name == sju_tile"] -filter "name == clk"
}
estimate_parasitics -placement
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
    estimate_parasitics -placement
  }
  puts [format "cts: %s at %.1f ps after %d buffers, latest %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] $added $latest]
}

# Constraints again on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# Repairs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/sju_top/tile_clocks.tcl

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
