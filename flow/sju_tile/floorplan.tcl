# Merge tile floorplan

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/sju_tile/settings.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design sju_tile
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure the cell area with scan flops in place
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the outline
set core_width [expr {$tile_width - 2 * $core_margin_x}]
if {[info exists tile_height]} {
  set core_height [expr {$tile_height - 2 * $core_margin_y}]
} else {
  set core_height [expr {ceil($cell_area / ($tile_utilization * $core_width) / $height_step) * $height_step}]
  set tile_height [expr {$core_height + 2 * $core_margin_y}]
}
puts [format "floorplan: %d cells, %d flops, %.1f um2 with scan flops, outline %.3f x %.3f um, %.1f%% of the core" \
  [llength [$block getInsts]] $flop_count $cell_area $tile_width $tile_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$tile_width - $core_margin_x}] [expr {$tile_height - $core_margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps and well ties
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Power grid
source $::env(FLOW_DIR)/sju_tile/pdn.tcl

# Tracks clear of the supply straps
set straps [supply_intervals $strap_layer]
puts "floorplan: [llength $straps] straps on $strap_layer"
set pin_low $core_margin_x
set pin_high [expr {$tile_width - $core_margin_x}]

# Chunk bus, job lane, credits, tile position and reset on M5
# Elements 0 and 1 of both slots go west, elements 2 and 3 east, and the
# tags with the narrow lanes in the middle, next to the tile-position compare.
set m5_groups {}
for {set bit 0} {$bit < 96} {incr bit} {
  foreach slot {0 1} { lappend m5_groups [list "s_chunk_data\[[expr {200 * $slot + $bit}]\]" south "n_chunk_data\[[expr {200 * $slot + $bit}]\]" north] }
}
for {set bit 192} {$bit < 200} {incr bit} {
  foreach slot {0 1} { lappend m5_groups [list "s_chunk_data\[[expr {200 * $slot + $bit}]\]" south "n_chunk_data\[[expr {200 * $slot + $bit}]\]" north] }
}
foreach slot {0 1} { lappend m5_groups [list "s_chunk_valid\[$slot\]" south "n_chunk_valid\[$slot\]" north] }
lappend m5_groups {s_job_valid south n_job_valid north}
for {set bit 0} {$bit < 18} {incr bit} { lappend m5_groups [list "s_job_data\[$bit\]" south "n_job_data\[$bit\]" north] }
foreach slot {0 1} { lappend m5_groups [list "s_credit_valid\[$slot\]" south "n_credit_valid\[$slot\]" north] }
for {set bit 0} {$bit < 4} {incr bit} { lappend m5_groups [list "s_credit_tile\[$bit\]" south "n_credit_tile\[$bit\]" north] }
foreach bit {0 1} { lappend m5_groups [list "s_tile_id\[$bit\]" south "n_tile_id\[$bit\]" north] }
lappend m5_groups {s_reset south n_reset north}
foreach bit {0 1} { lappend m5_groups [list "s_fetch_hold\[$bit\]" south "n_fetch_hold\[$bit\]" north] }
for {set bit 96} {$bit < 192} {incr bit} {
  foreach slot {0 1} { lappend m5_groups [list "s_chunk_data\[[expr {200 * $slot + $bit}]\]" south "n_chunk_data\[[expr {200 * $slot + $bit}]\]" north] }
}

# Result bus, refill lanes and test feedthroughs on M3, in the same pattern
set m3_groups {}
for {set bit 0} {$bit < 96} {incr bit} {
  foreach slot {0 1} { lappend m3_groups [list "s_result_data\[[expr {210 * $slot + $bit}]\]" south "n_result_data\[[expr {210 * $slot + $bit}]\]" north] }
}
for {set bit 192} {$bit < 210} {incr bit} {
  foreach slot {0 1} { lappend m3_groups [list "s_result_data\[[expr {210 * $slot + $bit}]\]" south "n_result_data\[[expr {210 * $slot + $bit}]\]" north] }
}
foreach slot {0 1} { lappend m3_groups [list "s_result_valid\[$slot\]" south "n_result_valid\[$slot\]" north] }
for {set bit 0} {$bit < 12} {incr bit} { lappend m3_groups [list "s_refill\[$bit\]" south "n_refill\[$bit\]" north] }
lappend m3_groups {s_scan_en south n_scan_en north} {s_test_mode south n_test_mode north}
for {set bit 96} {$bit < 192} {incr bit} {
  foreach slot {0 1} { lappend m3_groups [list "s_result_data\[[expr {210 * $slot + $bit}]\]" south "n_result_data\[[expr {210 * $slot + $bit}]\]" north] }
}

# Scan chain pins at the middle of each chain's quarter of the width
set m3_tracks [free_tracks M3 $straps $strap_clearance $pin_low $pin_high]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {($chain + 0.5) * $tile_width / $scan_chains}]
  set index 0
  while {[lindex $m3_tracks $index] < $middle} { incr index }
  foreach {south north offset} [list "s_scan_in\[$chain\]" "n_scan_out\[$chain\]" 0 "s_scan_ret_out\[$chain\]" "n_scan_ret_in\[$chain\]" 2] {
    edge_pin $south M3 south [lindex $m3_tracks [expr {$index + $offset}]] $pin_length
    edge_pin $north M3 north [lindex $m3_tracks [expr {$index + $offset}]] $pin_length
  }
  set m3_tracks [lreplace $m3_tracks [expr {$index - 1}] [expr {$index + 3}]]
}

# Pairs that the lists above do not name yet go in the middle of M5, so
# that a new lane of the interface still abuts
set named {}
foreach group [concat $m5_groups $m3_groups] { foreach {name edge} $group { dict set named $name 1 } }
set extra {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match s_* $name] || [dict exists $named $name] || [string match s_scan* $name]} continue
  set partner n_[string range $name 2 end]
  if {[$block findBTerm $partner] eq "NULL"} continue
  lappend extra [list $name south $partner north]
}
if {[llength $extra]} {
  puts "floorplan: [llength $extra] pairs not in the pin lists, placed in the middle of M5: [lrange $extra 0 3]"
  set middle [expr {[llength $m5_groups] / 2}]
  set m5_groups [linsert $m5_groups $middle {*}$extra]
}

spread_pins $m5_groups M5 [free_tracks M5 $straps $strap_clearance $pin_low $pin_high] $pin_length
spread_pins $m3_groups M3 $m3_tracks $pin_length

# Clock pin at the middle of the tile, where the top drops onto it from M6
set clock_tracks [free_tracks $clock_pin_layer $straps $strap_clearance [expr {$tile_width / 2 - 2}] [expr {$tile_width / 2 + 2}]]
set clock_x [lindex $clock_tracks [expr {[llength $clock_tracks] / 2}]]
set clock_y [expr {round($tile_height / 2 / 0.048) * 0.048}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x $clock_y] -pin_size $clock_pin_size
puts "floorplan: clock pin at [format {%.3f %.3f} $clock_x $clock_y] on $clock_pin_layer"
check_all_pins

# Scan flops
set enable_net [[$block findBTerm s_scan_en] getNet]
swap_scan_flops $scan_exclude $enable_net
global_connect

# Column stop band along the south edge
set band {}
set band_area 0.0
foreach inst [$block getInsts] {
  if {![matches_any $inst $band_cells]} continue
  lappend band $inst
  set master [$inst getMaster]
  set band_area [expr {$band_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set row_height 0.27
set band_height [expr {ceil($band_area / ($band_density * $core_width) / $row_height) * $row_height}]
set region [odb::dbRegion_create $block band]
odb::dbBox_create $region [expr {round($core_margin_x * $dbu)}] [expr {round($core_margin_y * $dbu)}] \
  [expr {round(($tile_width - $core_margin_x) * $dbu)}] [expr {round(($core_margin_y + $band_height) * $dbu)}]
set group [odb::dbGroup_create $region band]
foreach inst $band { $group addInst $inst }
puts [format "floorplan: band of %d cells, %.1f um2, %.2f um high" [llength $band] $band_area $band_height]

write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
