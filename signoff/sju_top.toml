include = ["signoff/sju_top.limits.toml", "flow/sju_top_layout.toml", "flow/sju_top_power.toml"]
design = "designs/sju_top.json"
