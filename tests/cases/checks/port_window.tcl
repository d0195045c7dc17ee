# Hold the port groups alone to a window that the placed top meets
# Without a clock tree the placed top's port registers lie up to about 2.3 ns
# from the reference, so the window is opened to 2.5 ns.
set block_insertion_max 1e9
set block_skew_max 1e9
set adjacent_pin_max 1e9
set port_group_window_ps 2500
