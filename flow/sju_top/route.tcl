# Join unit routing

read_db $::env(CTS_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/sju_top/settings.tcl
source $::env(FLOW_DIR)/sju_top/settings_cts.tcl
source $::env(FLOW_DIR)/sju_top/settings_route.tcl
source $::env(FLOW_DIR)/ports.tcl
source $::env(FLOW_DIR)/abutment.tcl
source $::env(FLOW_DIR)/sju_top/tile_pins.tcl
source $::env(FLOW_DIR)/sju_top/hold.tcl
set out $::env(STAGE_DIR)
set platform $::env(PLATFORM_DIR)

# Constraints on the tree's estimated wires
# The SDC takes the port budgets' reference register from the clock arrivals
# that the session holds as it is read, so it is read again each time the
# wires are estimated anew, and last on the extracted ones, as sign-off reads it.
set_wire_rc -clock -layer M5
if {$clock_estimate_from_rules} {
  estimate_like_extraction $::env(PLATFORM_DIR)/rcx_patterns.rules
}
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $global_route_layers -clock $global_route_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -allow_congestion -congestion_iterations $route_congestion_iterations -congestion_report_file $out/grt_first_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "route: global route setup [sta::worst_slack -max] hold [sta::worst_slack -min]"

# Repair on the global routes
# The tiles' clock pins are evened out again on the global routes, which come
# nearer the final wires than the tree's estimate (24 ps between neighbours
# once routed, against 14 ps at the tree).
global_route -start_incremental
even_tile_clock_pins global_routing

# Keep repair off the unread outputs of the top row of tiles
# Repair on the global routes buffers a net that leaves a block even where
# nothing reads it, which left 572 buffers driving nothing.
set unread_nets 0
foreach net [[ord::get_db_block] getNets] {
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [llength [$net getBTerms]] == 0 && [[lindex $pins 0] isOutputSignal]} {
    $net setDoNotTouch 1
    incr unread_nets
  }
}
puts "route: $unread_nets unread nets kept from repair"
repair_design
repair_timing -setup -setup_margin 0
repair_hold $hold_margin $hold_buffer_percent $route_hold_setup_margin
detailed_placement
global_route -end_incremental

# Route again in full for a fresh count of congestion
# An incremental route keeps the markers of the first one.
global_route -allow_congestion -congestion_iterations $route_congestion_iterations -congestion_report_file $out/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Judge the global route
# Detailed routing starts only with no overflow and setup within a few ps of
# met, so a run that cannot close stops here with its reports.
set overflow 0
if {[file exists $out/grt_congestion.rpt]} {
  set channel [open $out/grt_congestion.rpt]
  set overflow [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set stage grt
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/sju_top/tile_clocks.tcl
set channel [open $out/grt_summary.rpt a]
puts $channel "overflow_gcells $overflow"
close $channel
write_db $out/grt.odb
set grt_setup [sta::worst_slack -max]
if {$overflow > $route_overflow_limit || $grt_setup < $route_setup_floor} {
  error "route: global route not fit for detailed routing: overflow $overflow, setup $grt_setup ps"
}

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $detail_bottom_layer \
  -top_routing_layer $detail_top_layer -droute_end_iter $route_end_iteration -verbose 1

# Fill
filler_placement $fill_cells
global_connect
wire_abutted_nets
check_placement -verbose

# Parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef -corner slow $out/route.spef
read_spef -corner fast $out/route.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Faster drivers for the nets over their slew limit
speed_up_slow_drivers $faster_flavours $out/route_slew.rpt

set stage route
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/sju_top/tile_clocks.tcl
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set channel [open $out/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set channel [open $out/route_summary.rpt a]
puts $channel "overflow_gcells $overflow"
puts $channel "drc_violations $violations"
close $channel

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v
