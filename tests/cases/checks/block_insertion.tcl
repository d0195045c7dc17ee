# Hold block insertion alone to its limit
set block_skew_max 1e9
set adjacent_pin_max 1e9
set port_group_window_ps 1e9
