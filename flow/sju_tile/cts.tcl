# Merge tile clock tree

read_db $::env(PLACE_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/sju_tile/settings.tcl
source $::env(FLOW_DIR)/sju_tile/settings_cts.tcl
source $::env(FLOW_DIR)/padding.tcl
set out $::env(STAGE_DIR)
set stage cts

read_sdc $::env(SDC)
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# Clock wires on M5
# The kit's default clock wire value (51 ohm/um) is far above M5's, which the
# tree is routed on, and would oversize the tree.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]

# Constraints again on the built tree
# Port budgets count from the mean clock arrival, which exists only now. The
# SDC is read once the tree's wires are estimated, as sign-off reads it after
# extraction, so that its reference register is the one that sign-off picks.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "cts: before repair setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# Repairs, legalized with the padding of the placement
pad_fan_in $result_registers $result_padding
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Constraints on the final estimate
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/stage_report.tcl

write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
