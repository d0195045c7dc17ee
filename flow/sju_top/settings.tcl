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
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 4.32
set strap_offset 1.08
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 21.6
set mesh_offset 5.0
set tap_distance 25


# Scan
set scan_exclude {*.stage1* *.sync_out*}
set scan_last_avoid {}
set clk_chains_per_column 4

# Placement
# Global placement keeps the logic in the strip: the channels and column tops
# carry soft blockages, which still take clock buffers, repeaters and ties.
set place_density 0.62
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
