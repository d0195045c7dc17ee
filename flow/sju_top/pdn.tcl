# Join unit power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip and channels: rails on M1 and M2 and M5 straps, as in the tile
# Mesh: M8 and M9 over the whole block, keep-out included, with the M9 straps
# as the block's supply pins where the chip's bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $bump_layer_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers [list M2 $strap_layer] -max_columns 1

# Stacks from the mesh down to the straps
# The stacks' vias on V6 and V8 need the kit's cut pitches, which pdngen's
# defaults break.
add_pdn_connect -grid top -layers [list $strap_layer M8] -cut_pitch {0.34 0.08} -max_rows $mesh_stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M5 supply pins join the mesh through the same stacks
define_pdn_grid -name tiles -macro -cells sju_tile -voltage_domains CORE -halo $tile_grid_halo -grid_over_pg_pins
add_pdn_connect -grid tiles -layers [list $strap_layer M8] -cut_pitch {0.34 0.08} -max_rows $mesh_stack_rows

# Feed straps over the tiles
# The column stop band along each tile's south edge draws the most current,
# and the mesh's M8 straps fall anywhere over it, up to 10.8 um away. M6
# straps at fixed places in every tile, the first over the band, take the
# supply down from the mesh through M7 straps, so each tile is fed the same
# way wherever it stands.
add_pdn_stripe -grid tiles -layer M6 -width $feed_width -spacing $feed_spacing \
  -pitch $feed_row_pitch -offset $feed_row_offset -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $feed_width -spacing $feed_spacing \
  -pitch $feed_column_pitch -offset $feed_column_offset -starts_with POWER
add_pdn_connect -grid tiles -layers [list $strap_layer M6] -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch {0.34 0.08}
pdngen
