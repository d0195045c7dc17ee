# Swap the leaf buffer of one register's clock for the kit's weakest hold buffer
set block [ord::get_db_block]
set register [$block findInst [get_full_name [lindex [all_registers -edge_triggered -cells] 0]]]
set leaf [[$register findITerm CLK] getNet]
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  }
}
