# Merge tile settings

# Floorplan
# The width is a whole number of 0.432 um steps (site, M3 and M5 pitches), so
# that tracks line up from tile to tile and at the top. The height follows
# from the synthesized area with scan flops in place.
set tile_width 90.288
set tile_utilization 0.62
set height_step 0.54
set core_margin_x 0.216
set core_margin_y 0.27

# Column stop band
# Cells of the column stop are kept in a band along the south edge, sized for
# this density.
set band_cells {u_column_stop.*}
set band_density 0.60

# Pins
# Every north pin sits at the x and on the layer of its south partner. The
# column buses are spread over M5 and M3 with the slots interleaved, so that
# either slot reaches the whole width of the tile.
set pin_length 0.2
set strap_clearance 0.15
set clock_pin_layer M5
set clock_pin_size {0.12 0.48}

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.08
set tap_distance 25

# Scan
set scan_chains 4
set scan_exclude {}
set scan_last_avoid {}

# Placement
set place_density 0.68
set port_buffer_cell BUFx2_ASAP7_75t_R
set scan_enable_fanout 32
set max_routing_layer M5

# Result insertion
# Synthesis flattens the column stop's result insertion out of the band, and
# its 1,600 logic cells are placed under the north pins, where the head word
# of the output queue fans out across the whole width to them. Two free sites
# on each side of these cells spread that strip over more rows, and so give
# its horizontal wires more M4 tracks past the supply straps.
set result_registers {u_column_stop.g_result*}
set result_padding 2

# Reports
# The merge recurrence: held and incoming registers through the first
# compare-exchange levels to the middle registers, and back to held. The two
# leaves share one network with a held register each (active and other).
set report_paths {
  root_first_cycle {-from {get_cells {u_root.held* u_root.incoming*}} -to {get_cells u_root.mid_*}}
  root_second_cycle {-from {get_cells u_root.mid_*} -to {get_cells u_root.held*}}
  leaf_first_cycle {-from {get_cells {u_leaves.active* u_leaves.other* u_leaves.incoming*}} -to {get_cells u_leaves.mid_*}}
  leaf_second_cycle {-from {get_cells u_leaves.mid_*} -to {get_cells {u_leaves.active* u_leaves.other*}}}
}

# Checks
set check_utilization_low 0.55
set check_utilization_high 0.72

# Derivative values
if {[info exists ::env(FLOW_DERIVATIVE)]} { source $::env(FLOW_DIR)/$::env(FLOW_DERIVATIVE)_tile/settings.tcl }
