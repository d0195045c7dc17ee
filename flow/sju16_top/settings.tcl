# Join unit of the 16-tile block

# Floorplan
# The strip is fixed at the height that the four-tile synthesis gave, so that
# the outline, the mesh against the column edges and the feed points stay put
# as the top's cells change. The utilization check then takes up any growth.
set fixed_strip_height 45.90

# Power grid
# No M8 strap may cross the edge of a column's tile grid, where the strip's
# stacks and the tiles' feed vias meet on one strap and break the cut spacing
# on V7. At the released offset column 3's bottom and top edges (20.9 and
# 290.9 um) fall on VDD straps, so the mesh moves 1.48 um down, which puts
# every column edge at least 0.5 um clear of a strap.
set mesh_offset 3.52

# Feed straps over the tiles
# Six rows to a tile, as in the released block, on the shorter tile: at the
# released 13.05 um only five VSS rows fit, and the tile's VSS drop reached
# 1.0013% at its column stop band.
set feed_row_pitch 11.25
