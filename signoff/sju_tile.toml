include = "signoff/sju_tile.limits.toml"
design = "designs/sju_tile.json"
