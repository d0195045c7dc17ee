# Allow 2% SLVT cells, fewer than the top holds
set slvt_share_max 2
