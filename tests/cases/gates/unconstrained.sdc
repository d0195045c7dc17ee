# Tile constraints without the output delays of the north reset
source flow/sju_tile.sdc
unset_output_delay -clock clk [get_ports n_reset]
