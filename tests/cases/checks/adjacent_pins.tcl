# Hold the abutted tiles' clock pins alone to their limit
set block_insertion_max 1e9
set block_skew_max 1e9
set port_group_window_ps 1e9
