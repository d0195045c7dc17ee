# Hold block insertion alone to its limit
set block_skew_max 1e9
set adjacent_pin_max 1e9
