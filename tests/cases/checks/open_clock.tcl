# Leave one register's clock pin unconnected
set block [ord::get_db_block]
set register [$block findInst [get_full_name [lindex [all_registers -edge_triggered -cells] 0]]]
[$register findITerm CLK] disconnect
