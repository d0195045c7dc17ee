# Merge tile routing settings

# Layers
# Signals are routed from M2, and the detailed router reaches the cells' M1
# pins by vias from M2, as at the top: its own M1 jogs left V0 of a cell
# narrower than the M1 over it (V0.M1.AUX.3 at the A2 pin of an OAI21x1, found
# by the top's sign-off deck in tile (2,2)).
set global_route_layers M2-M5
set detail_bottom_layer M2
set detail_top_layer M5

# Global route
# Reserve a quarter of each layer as the kit does, and less on M4, which the
# north half of the tile crowds. Half on M2 and 0.4 on M3 overflowed by 325
# tracks, and 0.3 on M2 with 0.2 on M4 still by 4.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.25}
set route_congestion_iterations 100
set route_setup_floor -10

# Detailed routing starts with up to 8 gcell edges over by one or two tracks.
# Since the route stage reads the SDC on estimated wires, hold repair on the
# global routes leaves 4 such edges on M4 over the output queue's read logic,
# at 103% of the tracks there (runs/sju_top_closure.rst, section "Stages read
# the SDC after their wires").
set route_overflow_limit 8

# Detailed route
set route_end_iteration 64

# Slew after extraction
# A driver over its slew limit takes the next of these threshold voltages.
set faster_flavours {R L SL}

# Fill
set fill_cells {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}

# Derivative values
if {[info exists ::env(FLOW_DERIVATIVE)]} { source $::env(FLOW_DIR)/$::env(FLOW_DERIVATIVE)_tile/settings_route.tcl }
