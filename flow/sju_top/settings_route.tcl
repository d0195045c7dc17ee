# Join unit routing settings

# Layers
# Signals and clocks are routed on M2 to M7; M8 and M9 carry the mesh alone.
set global_route_layers M2-M7
set detail_bottom_layer M1
set detail_top_layer M7

# Global route
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_congestion_iterations 100
set route_setup_floor -10

# Detailed route
set route_end_iteration 64

# Fill
set fill_cells {FILLER*_ASAP7_75t_* DECAP*_ASAP7_75t_*}
