# Hold the top's hold cells alone to two
set slvt_share_max 100
set hold_cells_max(sju_top) 2
