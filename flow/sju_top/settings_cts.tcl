# Join unit clock tree settings

# Clock tree
# The tree balances the tiles' clock pins against the top's own registers by
# the insertion delay that the tile's views give, so the registers of both
# levels fall in one window. 50 ps of tree skew leaves room for the spread
# inside the tiles within the block's 120 ps.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 50
set clock_cluster_size 24

# Adjacent tiles
# Abutted paths run from one tile's band registers to the next tile's, so the
# two clock pins must stay within 20 ps.
set tile_pin_spread_limit 20

# Repair after the tree
set setup_margin 5
set hold_margin 10
