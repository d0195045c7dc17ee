# Join unit clock tree settings

# Clock tree
# The tree balances the tiles' clock pins against the top's own registers by
# the insertion delay that the tile's views give, so the registers of both
# levels fall in one window. 50 ps of tree skew leaves room for the spread
# inside the tiles within the block's 120 ps.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 50
set clock_cluster_size 24
set tile_clock_trees joint

# Wire estimates from the extraction rules
# Off in the released block, whose tree and lag were set on the stock
# estimates.
set clock_estimate_from_rules 0

# Adjacent tiles
# Abutted paths run from one tile's band registers to the next tile's, so the
# two clock pins must stay within 20 ps. The tree leaves the tiles' pins up to
# 30 ps apart, so the early ones get buffers ahead of the pin until they are
# within the tolerance of the latest.
set tile_pin_spread_limit 20
set tile_pin_tolerance 8
set tile_pin_delay_cell BUFx12_ASAP7_75t_L
set tile_pin_most_buffers 4

# Tiles clocked after the bases
# The result bus from each column's bottom tile into its base's output lanes
# keeps over 200 ps of setup at SS, but with the tiles' registers clocked no
# later than the base's it needed hold cells on most of its bits at FF (8,441
# hold cells ahead of the output lanes on the layouts of the M2-routed tile,
# and the strip 82.2% full, and 4,802 and 81.1% with one buffer more ahead of
# every tile pin). Two buffers more ahead of every tile pin clock the tiles
# about 40 ps later at SS; the paths from the bases into the tiles keep over
# 110 ps of setup and 28 ps of hold to pay for it.
set tile_pin_lag_buffers 2

# Repair after the tree
# Hold repair may add buffers up to 40% of the cells: the top's 16,900
# registers sit in one strip, where ports and branches of the tree meet with
# the early and late derates of a 300 ps tree at FF. It aims at zero, not at
# the tile's 10 ps: at 10 ps it took 15,300 buffers, and with the repairs on
# long wires they overflowed column 3's strip in the global route. The 2 ps
# cover what extraction adds after the last repair (0.4 ps at sign-off).
set setup_margin 5
set hold_margin 2
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Derivative values
if {[info exists ::env(FLOW_DERIVATIVE)]} { source $::env(FLOW_DIR)/$::env(FLOW_DERIVATIVE)_top/settings_cts.tcl }
