# Join unit clock tree

read_db $::env(PLACE_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/sju_top/settings.tcl
source $::env(FLOW_DIR)/sju_top/settings_cts.tcl
source $::env(FLOW_DIR)/ports.tcl
source $::env(FLOW_DIR)/sju_top/tile_pins.tcl
source $::env(FLOW_DIR)/sju_top/hold.tcl
set out $::env(STAGE_DIR)
set stage cts

read_sdc $::env(SDC)
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# Clock wires on M5
# The kit's default clock wire value (51 ohm/um) is far above M5's and would
# oversize the tree.
set_wire_rc -clock -layer M5
if {$clock_estimate_from_rules} {
  estimate_like_extraction $::env(PLATFORM_DIR)/rcx_patterns.rules
}
estimate_parasitics -placement

# Tree
# The tiles' clock pins are sinks with the insertion delay of their views
# (max_clock_tree_path), so the tree reaches them that much earlier than the
# top's registers.
if {$tile_clock_trees eq "separate"} {
  build_separate_tile_clock_trees
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
}
set_propagated_clock [all_clocks]

# Even out the tiles' clock pins, then clock them after the bases
even_tile_clock_pins placement
lag_tile_clock_pins $tile_pin_lag_buffers
puts "cts: tile clock pins evened out, $tile_pin_lag_buffers buffers more ahead of each"

# Constraints again on the built tree
# The SDC takes the port budgets' reference register from the clock arrivals
# that the session holds as it is read, so it is read once the tree's wires
# are estimated, as sign-off reads it after extraction.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "cts: before repair setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# Repairs
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_buffer_percent

# Buffers at the ports that still meet logic
# Hold repair has put buffers on most input ports by now, so only the rest
# get one: the ready inputs, which reach their lanes' output registers
# through one gate, and a few port registers. Buffered at placement, all
# 1,744 took one, and column 3's strip overflowed the global route.
buffer_bare_ports $port_buffer_cell
global_connect

# Keep every port net as it stands
# Setup repair rebuilds cones of logic up to the pins, and once joined two
# response bits to one gate ahead of their hold buffers. Kept as they are, the
# nets reach logic only through their buffers.
foreach bterm [switching_ports] {
  set_dont_touch [get_nets -of_objects [get_ports [string map {[ \\[ ] \\]} [$bterm getName]]]]
}

# Repair again around the new buffers
# A small buffer at the pin now drives each ready net and the tag bits of the
# responses, so setup is repaired on them, and hold behind them.
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $hold_buffer_percent
detailed_placement
check_placement -verbose

# Constraints on the final estimate
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/sju_top/tile_clocks.tcl

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
