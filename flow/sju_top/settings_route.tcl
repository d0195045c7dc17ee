# Join unit routing settings

# Layers
# Signals and clocks are routed on M2 to M7; M8 and M9 carry the mesh alone.
# The detailed router reaches the cells' M1 pins by vias from M2: its own M1
# jogs left V0 of the cells narrower than their M1 (V0.M1.AUX.3).
set global_route_layers M2-M7
set detail_bottom_layer M2
set detail_top_layer M7

# Global route
# M6 and M7 carry little but the clock and the stacks of the mesh, so they
# keep more of their tracks for the strip's long wires, which crowd column
# 3's strip.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.20 M5 0.25 M6 0.10 M7 0.10}
set route_congestion_iterations 100

# Detailed routing starts with up to 60 gcell edges over by one or two tracks.
# The global route leaves 26 to 45 such edges in column 3's strip, 0.1% of the
# die, and the detailed router cleared them every time (runs/sju_top_route.rst,
# and a tile's in runs/sju_tile_route.rst).
set route_overflow_limit 60

# Hold on the global routes
# The response inputs read 10 to 17 ps more setup on the global routes than
# once routed and extracted, and less hold at FF: a third hold cell put there
# (an HB1xp67, 45 ps at SS) left them -10.7 ps short of setup after routing,
# where the same path kept 20 ps of hold without it on the layouts of c4cfa75.
# A hold cell that leaves less than 15 ps of setup is left to the ECO, which
# pads hold on the extracted wires.
set route_hold_setup_margin 15
set route_setup_floor -10

# Detailed route
set route_end_iteration 64

# Fill
set fill_cells {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# Drivers over their slew limit after extraction step up one flavour
set faster_flavours {R L SL}

# Neighbouring tile pins are stepped to within 14 ps once extracted, 6 ps
# inside the 20 ps that the abutted paths allow.
set tile_pin_routed_step 14
set tile_pin_routed_rounds 8

# ECO on the routed database
# Setup is repaired to 10 ps above zero and hold to 8 ps: the top's targets of
# +10 ps of setup and +5 ps of hold, with 3 ps of hold for what fill and the
# last extraction move.
set eco_rounds 3
set eco_setup_margin 10
set eco_hold_margin 8

# Budgeted port groups on clk, whose registers' clock branches are matched
# to the mean arrival at SS and FF
set port_clock_groups {
  responses {rsp_valid* rsp_data*} {}
  jobs {job_valid job_data*} job_ready
  fetch fetch_ready* {fetch_valid* fetch_data*}
  results out_ready* {out_valid* out_data*}
}

# Scan-in registers: a chain whose first flop lies further than the window
# from the mean clock arrival, at SS or FF, starts instead at the flop nearest
# the mean among its next ones. The window leaves 5 ps of the clock check's
# 15 ps to the reference register and to later repairs.
set scan_head_window 10
set scan_head_search 32

# Port registers that stay further than the window from the mean after the
# flavour step move to the leaf nearest the mean within the distance (um).
set late_port_window 12
set late_port_distance 30

# Hold cells by size, smallest first, for downsizing on the extracted wires
set hold_cell_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}

# Derivative values
if {[info exists ::env(FLOW_DERIVATIVE)]} { source $::env(FLOW_DIR)/$::env(FLOW_DERIVATIVE)_top/settings_route.tcl }
