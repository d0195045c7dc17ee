# Take 60 ps more setup uncertainty, which the tile's slack cannot cover
set_clock_uncertainty -setup 80 [get_clocks clk]
