# Clock and cell limits

# Clock tree at SS
set tile_insertion_low 150
set tile_insertion_high 190
set tile_skew_max 60
set block_insertion_max 650
set block_skew_max 120
set adjacent_pin_max 20

# Port registers around the budgets' reference register, either side, each corner
set port_group_window_ps 15

# Threshold voltage mix, each level
set slvt_share_max 32

# Hold cells of the final top
set hold_cells_max(sju_top) 6500

# The released block's 6,307 scaled to 16 tiles is about 8,400
set hold_cells_max(sju16_top) 8500
