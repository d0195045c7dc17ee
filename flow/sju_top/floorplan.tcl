# Join unit floorplan

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/sju_top/settings.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/pins.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design sju_top
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc um {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# Tiles by column and position
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_column\[([0-9]+)\]\.g_tile\[([0-9]+)\]} [plain_name $inst] -> column position]} {
    error "floorplan: block [$inst getName] is no tile of a column"
  }
  dict set tiles $column $position $inst
}
set tiles_per_column [dict size [dict get $tiles 0]]
set tile_master [[dict get $tiles 0 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set column_height [expr {$tiles_per_column * $tile_height}]

# Top cell area with scan flops in place, in all and for columns 2 and 3
set cell_area 0.0
set east_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> size vt] && ![matches_any $inst $scan_exclude]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[matches_any $inst $east_cells]} { set east_area [expr {$east_area + $area}] }
}

# Outline
# The strip under columns 0 to 2 is as high as the top's cells need at the
# strip utilization, less the notch that column 3 takes out of it. The bases
# of columns 2 and 3 share the east half of the strip, column 3's fetch state
# included, so that half is sized on its own too and the higher of the two
# strips is taken.
set die_width [snap_up [expr {2 * $side_margin + 4 * $tile_width + 3 * $channel_width}] $grid_step]
set notch [expr {$column3_drop * ($tile_width + $channel_width)}]
set whole_strip [expr {($cell_area / $strip_utilization + $notch) / $die_width}]
set east_strip [expr {($east_area / $strip_utilization + $notch) / ($die_width / 2)}]
set strip_height [snap_up [expr {max($whole_strip, $east_strip)}] [expr {2 * $row_height}]]
if {[info exists fixed_strip_height]} {
  if {$strip_height > $fixed_strip_height} {
    puts [format "floorplan: the cells ask for a %.2f um strip, above the fixed %.2f um" $strip_height $fixed_strip_height]
  }
  set strip_height $fixed_strip_height
}
set strip3_height [expr {$strip_height - $column3_drop}]
set die_height [snap_up [expr {$strip_height + $column_height + $column_top + $north_margin}] [expr {2 * $row_height}]]
set column_y {}
for {set column 0} {$column < 4} {incr column} {
  dict set column_x $column [snap [expr {$side_margin + $column * ($tile_width + $channel_width)}] $grid_step]
  dict set column_y $column [expr {$column < 3 ? $strip_height : $strip3_height}]
}
set keepout [list [expr {$die_width - $keepout_width}] [expr {$die_height - $keepout_height}] $die_width $die_height]
set column3_top [expr {$strip3_height + $column_height + $column3_top}]
if {$column3_top > [lindex $keepout 1] - $north_margin + 0.01} {
  error "floorplan: column 3 reaches [format %.2f $column3_top] um, into the keep-out"
}
puts [format "floorplan: %d top cells with %d scan flops, %.1f um2 (%.1f um2 in columns 2 and 3); strip %.2f um under columns 0 to 2 (%.2f for all, %.2f for the east half), %.2f um under column 3" \
  [expr {[llength [$block getInsts]] - 4 * $tiles_per_column}] $flop_count $cell_area $east_area $strip_height $whole_strip $east_strip $strip3_height]
puts [format "floorplan: %d tiles a column of %.3f x %.3f um, outline %.3f x %.3f um (%.2f:1)" \
  $tiles_per_column $tile_width $tile_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Tiles, abutted in their columns
dict for {column positions} $tiles {
  dict for {position inst} $positions {
    set x [dict get $column_x $column]
    set y [expr {[dict get $column_y $column] + $position * $tile_height}]
    $inst setOrient R0
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
  }
  puts [format "floorplan: column %d at x = %.3f um, tiles from y = %.3f to %.3f um" $column \
    [dict get $column_x $column] [dict get $column_y $column] [expr {[dict get $column_y $column] + $column_height}]]
}

# Keep-out: no rows, no cells and no signal wires below M8
lassign $keepout keep_left keep_bottom keep_right keep_top
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [um $keep_bottom] || [$box xMax] <= [um $keep_left]} continue
  set site [$row getSite]
  set sites [expr {([um $keep_left] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}
create_blockage -region $keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [um $keep_left] [um $keep_bottom] [um $keep_right] [um $keep_top]
}
puts "floorplan: keep-out at [format {%.3f %.3f %.3f %.3f} {*}$keepout] um"

# Soft blockages over the channels and column tops
# Global placement then keeps the top's logic in the strip, where its pins
# and the bottom tiles are.
set top_edge [expr {$die_height - $core_margin}]
for {set column 0} {$column <= 4} {incr column} {
  set left [expr {$column == 0 ? $core_margin : [dict get $column_x [expr {$column - 1}]] + $tile_width}]
  set right [expr {$column == 4 ? $die_width - $core_margin : [dict get $column_x $column]}]
  set bottom [expr {$column == 4 ? $strip3_height : $strip_height}]
  create_blockage -region [list $left $bottom $right $top_edge] -soft
}
for {set column 0} {$column < 4} {incr column} {
  set left [dict get $column_x $column]
  set bottom [expr {[dict get $column_y $column] + $column_height}]
  create_blockage -region [list $left $bottom [expr {$left + $tile_width}] $top_edge] -soft
}

# Taps and well ties, with rows cut around the tiles
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source $::env(FLOW_DIR)/sju_top/pdn.tcl

# Pins of the column lanes, under each column
# Response lanes 2c and 2c + 1 go on M5 and output and fetch lanes on M7,
# bit by bit in the order of the tile's chunk and result pins above them, so
# that each bus runs straight up to the bottom tile.
set straps [supply_intervals $strap_layer]
set tile_pins {}
foreach chain {0 1 2 3} {
  set box [[$tile_master findMTerm "s_scan_in\[$chain\]"] getBBox]
  lappend tile_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
for {set column 0} {$column < 4} {incr column} {
  set left [dict get $column_x $column]
  set right [expr {$left + $tile_width}]
  set even [expr {2 * $column}]
  set odd [expr {2 * $column + 1}]

  # Scan chains straight below the tile's scan pins
  set m5_tracks [free_tracks M5 $straps $strap_clearance $left $right]
  for {set chain 0} {$chain < $clk_chains_per_column} {incr chain} {
    set x [expr {$left + [lindex $tile_pins $chain]}]
    set index 0
    while {[lindex $m5_tracks $index] < $x} { incr index }
    edge_pin "scan_in\[[expr {4 * $column + $chain}]\]" M5 south [lindex $m5_tracks $index] $pin_length
    edge_pin "scan_out\[[expr {4 * $column + $chain}]\]" M5 south [lindex $m5_tracks [expr {$index + 2}]] $pin_length
    set m5_tracks [lreplace $m5_tracks [expr {$index - 1}] [expr {$index + 3}]]
  }

  set response {}
  foreach range {{0 96} {192 202} {96 192}} {
    lassign $range low high
    for {set bit $low} {$bit < $high} {incr bit} {
      foreach lane [list $even $odd] { lappend response [list "rsp_data\[[expr {202 * $lane + $bit}]\]" south] }
    }
    if {$low == 192} {
      foreach lane [list $even $odd] { lappend response [list "rsp_valid\[$lane\]" south] }
    }
  }
  spread_pins $response M5 $m5_tracks $pin_length

  set output {}
  foreach range {{0 96} {192 209} {96 192}} {
    lassign $range low high
    for {set bit $low} {$bit < $high} {incr bit} {
      foreach lane [list $even $odd] { lappend output [list "out_data\[[expr {209 * $lane + $bit}]\]" south] }
    }
    if {$low == 192} {
      foreach lane [list $even $odd] {
        lappend output [list "out_valid\[$lane\]" south] [list "out_ready\[$lane\]" south]
        lappend output [list "fetch_valid\[$lane\]" south] [list "fetch_ready\[$lane\]" south]
        for {set bit 0} {$bit < 48} {incr bit} { lappend output [list "fetch_data\[[expr {48 * $lane + $bit}]\]" south] }
      }
    }
  }
  spread_pins $output M7 [free_tracks M7 {} 0 $left $right] $pin_length
}

# Job port, core clock, reset and test controls at the middle of the south edge
# They keep to the channel between columns 1 and 2, clear of the columns'
# lane pins on the same layer.
set middle [expr {$die_width / 2}]
set centre_left [expr {[dict get $column_x 1] + $tile_width}]
set centre_right [dict get $column_x 2]
set centre_tracks [free_tracks $centre_layer $straps $strap_clearance $centre_left $centre_right]
set index 0
while {[lindex $centre_tracks $index] < $middle} { incr index }
edge_pin clk $centre_layer south [lindex $centre_tracks $index] $pin_length
set centre_tracks [lreplace $centre_tracks [expr {$index - 1}] [expr {$index + 1}]]
set centre {}
for {set bit 0} {$bit < 32} {incr bit} { lappend centre [list "job_data\[$bit\]" south] }
foreach name {job_valid job_ready rst_n scan_en test_mode} { lappend centre [list $name south] }
for {set bit 32} {$bit < 64} {incr bit} { lappend centre [list "job_data\[$bit\]" south] }
spread_pins $centre $centre_layer $centre_tracks $pin_length

# Ring ports on the west edge, next to the ring node
set ring {}
foreach name {ring_clk ring_rst_n ring_in_valid ring_out_valid {scan_in[16]} {scan_out[16]}} { lappend ring [list $name west] }
for {set bit 0} {$bit < 16} {incr bit} {
  lappend ring [list "ring_in_data\[$bit\]" west] [list "ring_out_data\[$bit\]" west]
}
spread_pins $ring $ring_layer [free_tracks $ring_layer {} 0 {*}$ring_span] $pin_length
check_all_pins

# Scan flops
set enable_net [[$block findBTerm scan_en] getNet]
swap_scan_flops $scan_exclude $enable_net
global_connect

# Column 3's fetch state in the strip under column 2
set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {![matches_any $inst $fetch_state3_cells]} continue
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set left [dict get $column_x 2]
set height [snap_up [expr {$area / ($fetch_state3_density * $tile_width)}] $row_height]
set region [odb::dbRegion_create $block fetch_state3]
odb::dbBox_create $region [um $left] [um $core_margin] [um [expr {$left + $tile_width}]] [um [expr {$core_margin + $height}]]
set group [odb::dbGroup_create $region fetch_state3]
foreach inst $members { $group addInst $inst }
puts [format "floorplan: column 3 fetch state of %d cells, %.1f um2, %.2f um high under column 2" [llength $members] $area $height]

write_db $out/floorplan.odb
write_def $out/floorplan.def
write_verilog $out/floorplan.v
