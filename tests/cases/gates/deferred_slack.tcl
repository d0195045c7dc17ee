# Take 16 ps more setup uncertainty and leave up to 5 ps of it to an ECO
set_clock_uncertainty -setup 36 [get_clocks clk]
set ::env(GATE_DEFER) eco
set ::env(GATE_DEFER_PS) 5
