# Merge tile of the 16-tile block

# Floorplan
# Wider and shorter than the released tile, so that four tiles a column keep
# the block near 1.4:1. The height is the flow's rounding of the released
# cell area at 62% on this width.
set tile_width 105.408
set tile_height 67.500
