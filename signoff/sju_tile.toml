include = ["signoff/sju_tile.limits.toml", "flow/sju_tile_ports.toml", "flow/sju_tile_layout.toml", "flow/sju_tile_power.toml"]
design = "designs/sju_tile.json"

[files]
synth = "build/sju_tile/synth/synth.v"
def = "build/sju_tile/route/route.def"
gds = "build/sju_tile/gds/sju_tile.gds"
