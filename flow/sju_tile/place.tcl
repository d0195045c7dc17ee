# Merge tile placement

read_db $::env(FLOORPLAN_DB)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/sju_tile/settings.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/ports.tcl
source $::env(FLOW_DIR)/padding.tcl
set out $::env(STAGE_DIR)
set stage place

read_sdc $::env(SDC)
if {[info exists ::env(STAGE_HOOK)]} { source $::env(STAGE_HOOK) }
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# First placement, for the scan order
global_placement -timing_driven -density $place_density

# Scan chains by location
# Each chain takes a quarter of the flops by x and runs south to north from
# its scan-in pin to its scan-out pin.
set block [ord::get_db_block]
set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [scan_flops]]
set per_chain [expr {int(ceil([llength $by_x] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set flops [keep_off_end [serpentine $flops 2.16] $scan_last_avoid]
  stitch_chain scan$chain [[$block findBTerm "s_scan_in\[$chain\]"] getNet] $flops port [$block findBTerm "n_scan_out\[$chain\]"]
}

# Connect the supplies of the chains' port buffers
global_connect

# Timing-driven placement with the chains in, and room around the result
# insertion logic
pad_fan_in $result_registers $result_padding
global_placement -incremental -timing_driven -density $place_density

# Port buffers at their pins
# Only ports that meet logic get one, because registers drive the outputs
# through inverters and each feedthrough has its buffer already. They go in
# after global placement, which would pull them away from the pins, and
# legalization moves their neighbours aside.
buffer_bare_ports $port_buffer_cell
global_connect

# Repairs
# The scan enable is held by case analysis, so its net is only buffered when
# repair is told to take such nets too.
estimate_parasitics -placement
set_max_fanout $scan_enable_fanout [current_design]
repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/report.tcl

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
