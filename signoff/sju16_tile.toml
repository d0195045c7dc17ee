# Merge tile of the derivative sju16: the sju_tile RTL on its own outline, in
# the derivative's build folder
include = ["signoff/sju16_tile.limits.toml", "flow/sju_tile_ports.toml", "flow/sju_tile_layout.toml", "flow/sju16_tile_power.toml"]
design = "designs/sju16_tile.json"

[files]
synth = "build/sju16/sju16_tile/synth/synth.v"
def = "build/sju16/sju16_tile/route/route.def"
gds = "build/sju16/sju16_tile/gds/sju_tile.gds"
