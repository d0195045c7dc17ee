# Open every limit, so that only an unread input can fail
set tile_insertion_low 0
set tile_insertion_high 1e9
set tile_skew_max 1e9
set block_insertion_max 1e9
set block_skew_max 1e9
set adjacent_pin_max 1e9
set port_group_window_ps 1e9
set slvt_share_max 100
set hold_cells_max(sju_top) 1e9
