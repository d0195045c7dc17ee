# Join unit ECO on the routed database

read_db $::env(ROUTE_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/sju_top/settings.tcl
source $::env(FLOW_DIR)/sju_top/settings_cts.tcl
source $::env(FLOW_DIR)/sju_top/settings_route.tcl
source $::env(FLOW_DIR)/ports.tcl
source $::env(FLOW_DIR)/sju_top/tile_pins.tcl
source $::env(FLOW_DIR)/sju_top/hold_recovery.tcl
source $::env(FLOW_DIR)/sju_top/port_clocks.tcl
source $::env(LAYOUT_HOOKS)
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

set_routing_layers -signal $global_route_layers -clock $global_route_layers

# Time the routed wires
define_process_corner -ext_model_index 0 X
set extract_rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $extract_rules
write_spef $out/routed.spef
read_spef -corner slow $out/routed.spef
read_spef -corner fast $out/routed.spef

# Constrain on the extracted wires
# The SDC takes the port budgets' reference register from the clock arrivals
# as it is read, so it is read after the wires, as sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "eco: routed setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# Even out neighbouring tile pins on the extracted wires
step_tile_clock_drivers $faster_flavours $tile_pin_routed_step $tile_pin_routed_rounds

# Match the port registers' clock branches to the mean at both corners
track_port_clock_branches $port_clock_groups $faster_flavours $out/eco_port_clocks.rpt

# Reroute only what the next steps change
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]

# Start every chain on clk at a flop near the mean clock arrival
set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match {scan_in\[*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set touched [scan_heads_near_mean $scan_ports $scan_head_window $scan_head_search $out/eco_scan_heads.rpt]

# Move port registers that stay late onto a nearby leaf (port_clocks.tcl)
lappend touched {*}[move_late_port_registers [concat $port_clock_groups [list scan scan_in* {}]] \
  $late_port_window $late_port_distance $out/eco_late_ports.rpt]

# Take back the hold cells that the extracted wires do not need
# The tree and route stages pad hold on estimated wires, and no later repair
# removes a cell, so paths keep padding that the routed wires make up for.
lappend touched {*}[recover_hold_cells $eco_hold_margin $hold_cell_sizes $out/eco_hold_recovery.rpt]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_recovery_drc.rpt -bottom_routing_layer $detail_bottom_layer \
  -top_routing_layer $detail_top_layer -droute_end_iter $route_end_iteration -verbose 1

# Time the new wires
extract_parasitics -ext_model_file $extract_rules
write_spef $out/recovered.spef
read_spef -corner slow $out/recovered.spef
read_spef -corner fast $out/recovered.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "eco: after hold recovery setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# Repair on the extracted wires
# Rounds that lose are undone, and the router routes only what the repair
# touched.
repair_extracted_wires $eco_rounds $eco_setup_margin $eco_hold_margin "-ext_model_file $extract_rules" \
  [list -bottom_routing_layer $detail_bottom_layer -top_routing_layer $detail_top_layer]
filler_placement $fill_cells
global_connect
check_placement -verbose

# Parasitics of the final wires
extract_parasitics -ext_model_file $extract_rules
write_spef $out/eco.spef
read_spef -corner slow $out/eco.spef
read_spef -corner fast $out/eco.spef
speed_up_slow_drivers $faster_flavours $out/eco_slew.rpt

set stage eco
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/sju_top/tile_clocks.tcl
drt::check_drc -output_file $out/eco_drc.rpt
set violations 0
if {[file exists $out/eco_drc.rpt]} {
  set channel [open $out/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set channel [open $out/eco_summary.rpt a]
puts $channel "drc_violations $violations"
close $channel

write_db $out/eco.odb
write_def $out/eco.def
write_verilog $out/eco.v
