# Take 60 ps more setup uncertainty, more than the 5 ps left to an ECO
set_clock_uncertainty -setup 80 [get_clocks clk]
set ::env(GATE_DEFER) eco
set ::env(GATE_DEFER_PS) 5
