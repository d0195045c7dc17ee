include = ["signoff/sju_tile.limits.toml", "flow/sju_tile_ports.toml", "flow/sju_tile_layout.toml"]
design = "designs/sju_tile.json"
