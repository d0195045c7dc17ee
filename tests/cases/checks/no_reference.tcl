# Drop the reference pin from the clk budgets, as an SDC read before the tree leaves them
set clk_outside [list -clock clk]
