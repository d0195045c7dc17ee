# Hold block skew alone to its limit
set block_insertion_max 1e9
set adjacent_pin_max 1e9
set port_group_window_ps 1e9
