include = "signoff/sju_top.limits.toml"
design = "designs/sju_top.json"
