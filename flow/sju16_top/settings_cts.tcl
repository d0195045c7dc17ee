# Join unit of the 16-tile block: clock tree

set tile_clock_trees separate
set tile_tree_distance 60
set tile_tree_cluster_size 4
set tile_tree_max_skew 20
set tile_pin_lead 170

# Wire estimates from the extraction rules
# The stock estimates price the tile pins' tree, whose long nets run on M6
# and M7 under the tree's double-spacing rule, at the layers' default
# spacing, and read the pins 85 ps later than extraction does. The root's
# delay was then judged about 60 ps too long, and the tiles came ahead of the
# top's registers.
set clock_estimate_from_rules 1
