include = ["signoff/sju_tile.limits.toml", "flow/sju_tile_ports.toml", "flow/sju_tile_layout.toml", "flow/sju_tile_power.toml"]
design = "designs/sju_tile.json"
