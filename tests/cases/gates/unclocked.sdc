# Tile constraints with the clock held constant
source flow/sju_tile.sdc
set_case_analysis 0 [get_ports clk]
