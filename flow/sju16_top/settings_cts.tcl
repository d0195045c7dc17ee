# Join unit of the 16-tile block: clock tree

set tile_clock_trees separate
set tile_tree_distance 60
set tile_tree_cluster_size 4
set tile_tree_max_skew 20
set tile_pin_lead 175
