# Merge tile clock tree settings

# Clock tree
# The skew bound of 50 ps leaves 10 ps of the 60 ps that the top allows a tile
# for routing.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 50
set clock_cluster_size 24

# Repair after the tree
# Hold is padded 10 ps beyond zero, because hold inside a tile reads a few ps
# worse in flat timing at the top.
set setup_margin 5
set hold_margin 10

# Derivative values
if {[info exists ::env(FLOW_DERIVATIVE)]} { source $::env(FLOW_DIR)/$::env(FLOW_DERIVATIVE)_tile/settings_cts.tcl }
