# Move one register's clock pin from its leaf onto the net of the clk port
set block [ord::get_db_block]
set register [$block findInst [get_full_name [lindex [all_registers -edge_triggered -cells] 0]]]
set pin [$register findITerm CLK]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
