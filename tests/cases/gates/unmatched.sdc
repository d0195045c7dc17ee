# Tile constraints with a load on a port that does not exist
source flow/sju_tile.sdc
set_load 5 [get_ports n_no_such_port]
