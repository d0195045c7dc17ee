# Join unit settings

# Floorplan
# Columns of abutted tiles stand 10 um apart with 5 um at each side, on the
# south strip that holds the top's own logic. The strip's height follows from
# the top's cell area at the strip utilization; column 3 stands 25 um lower,
# under the keep-out. x positions are whole 0.432 um steps so that the tiles'
# tracks line up with the top's.
set grid_step 0.432
set row_height 0.27
set side_margin 5.0
set channel_width 10.0
set strip_utilization 0.62
set column3_drop 25.0
set column_top 10.0
set column3_top 5.0
set north_margin 3.0
set core_margin 1.08
set macro_halo 1.08
set keepout_width 40.0
set keepout_height 30.0
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Units of the strip
set east_cells {{g_column\[2\].*} {g_column\[3\].*}}
# Column 3's fetch state sits in the strip under column 2, because column 3's
# own strip is 15 um high.
set fetch_state3_cells {{g_column\[3\].u_base.u_fetch_state.*}}
set fetch_state3_density 0.70

# Pins
set pin_length 0.2
set strap_clearance 0.15
set lane_layers {M5 M7}
set centre_layer M5
set ring_layer M4
set ring_span {4.0 36.0}

# Power grid
set rail_width 0.018
set strap_layer M5
# The strip's straps are 0.312 um, not the tile's 0.12 um: the strip draws the
# most current, and with 0.12 um straps VSS dropped 2.03% between the mesh's
# M8 straps, half of it along the straps themselves.
set strap_width 0.312
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.08
# The mesh carries 0.27 W (2.35 W/mm2, the tiles' 19 mW each and the strip's
# logic) from the microbumps. With 1.6 um straps at 21.6 um on both layers VSS
# dropped 2.7%. The kit allows at most 2 um, so both layers get 2 um straps.
# The stacks down to M5 keep 8 rows of cuts, because their landing on M6 may
# be at most 0.64 um tall (M6.W.2). With M8 at 21.6 um these stacks dropped
# 3.04% at the tiles' pins, so M8 takes M9's pitch of 10.8 um, for twice the
# stacks.
set mesh_width 2.0
set mesh_spacing 1.6
set mesh_stack_rows 8
set mesh_pitch 10.8
set bump_layer_pitch 10.8
set mesh_offset 5.0
set tap_distance 25

# The strip's grid keeps this far from the tiles, so that none of its straps
# and stacks lands on a tile's edge, as one did on column 2's east edge.
set tile_grid_halo 0.4

# Feed straps over each tile: M6 rows from the band up, M7 columns to the mesh
# The top's stacks from M8 reach no tile pin (their 8 rows of cuts do not fit
# the 0.12 um pins), so the tile's M5 straps take the supply from the M6 rows
# alone. At 26.1 um apart the rows left 15.9 mV of drop at the middle of a tile
# pin, so they stand 13.05 um apart, six to a tile.
set feed_width 0.544
set feed_spacing 0.544
set feed_row_pitch 13.05
set feed_row_offset 1.0
set feed_column_pitch 10.8
set feed_column_offset 5.4

# Scan
set scan_exclude {*.stage1* *.sync_out*}
set scan_last_avoid {}
set clk_chains_per_column 4

# Placement
# Global placement keeps the logic in the strip: the channels and column tops
# carry soft blockages, which still take clock buffers, repeaters and ties.
set place_density 0.62
set port_buffer_cell BUFx2_ASAP7_75t_R
set scan_enable_fanout 32
set max_routing_layer M7

# Reports
set report_paths {
  fetch_ready {-from {get_ports fetch_ready*}}
  out_ready {-from {get_ports out_ready*}}
  job_ready {-to {get_ports job_ready}}
}

# Checks
set check_utilization_low 0.55
set check_utilization_high 0.80

# Derivative values
if {[info exists ::env(FLOW_DERIVATIVE)]} { source $::env(FLOW_DIR)/$::env(FLOW_DERIVATIVE)_top/settings.tcl }
