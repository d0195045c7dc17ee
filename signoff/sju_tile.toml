include = ["signoff/sju_tile.limits.toml", "flow/sju_tile_ports.toml"]
design = "designs/sju_tile.json"
